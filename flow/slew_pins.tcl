set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set_thread_count 4

# LAYOUT
# Read as the leakage recovery reads a layout: one corner, the functional mode, the parasitics
# ahead of the constraints.
foreach file [list $out/final.def $out/final.spef $::env(SDC)] {
  if {![file readable $file]} {
    error "slew_pins: cannot read $file"
  }
}
define_corners $corner
foreach lib [concat [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner] $macro_lib] {
  read_liberty $lib
}
source $flow_dir/read_layout.tcl
read_layout $out/final.def
read_spef $out/final.spef
set clock_tree_built 1
read_sdc $::env(SDC)
set scene [lindex [sta::scenes] 0]

# DATA PINS
set candidates {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "INF" && $slew < 1e9} {
    lappend candidates [list $pin $slew]
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set slew [get_property $port slew_max]
  if {$slew ne "INF" && $slew < 1e9} {
    lappend candidates [list $port $slew]
  }
}
set worst [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$count - 1}]]
if {![llength $worst]} {
  error "slew_pins: no data pin with a transition in $out"
}

# PATH RESISTANCE
# The timer keeps no wire resistance that a script can read, so it is summed from the SPEF along the
# least-resistance path between the driver and the pin.
proc spef_networks {path nets} {
  set names {}
  set networks {}
  set stream [open $path]
  set section header
  set current ""
  while {[gets $stream line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {$section eq "map" && [regexp {^\*(\d+)\s+(\S+)} $line -> id name]} {
      dict set names $id [string map {\\ {}} $name]
      continue
    }
    if {[regexp {^\*D_NET\s+\*?(\S+)} $line -> id]} {
      set section net
      set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set current [expr {$name in $nets ? $name : ""}]
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {[string match {\*RES*} $line]} {
      set section res
    } elseif {[string match {\*END*} $line]} {
      set current ""
    } elseif {$section eq "res" && [regexp {^\d+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> from to ohms]} {
      dict lappend networks $current [spef_node $from $names] [spef_node $to $names] $ohms
    }
  }
  close $stream
  return $networks
}

proc spef_node {node names} {
  if {[regexp {^\*(\d+)(?::(\S+))?$} $node -> id tail]} {
    set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
    return [expr {$tail eq "" ? $name : "$name:$tail"}]
  }
  return $node
}

proc path_resistance {resistors from to} {
  set distance [dict create $from 0.0]
  set changed 1
  while {$changed} {
    set changed 0
    foreach {a b ohms} $resistors {
      foreach {x y} [list $a $b $b $a] {
        if {[dict exists $distance $x]} {
          set through [expr {[dict get $distance $x] + $ohms}]
          if {![dict exists $distance $y] || $through < [dict get $distance $y] - 1e-9} {
            dict set distance $y $through
            set changed 1
          }
        }
      }
    }
  }
  expr {[dict exists $distance $to] ? [dict get $distance $to] : "-"}
}

# The SPEF names a pin inst:pin and the timer inst/pin
proc spef_pin {object} {
  set name [get_full_name $object]
  set cut [string last / $name]
  expr {$cut < 0 ? $name : "[string range $name 0 [expr {$cut - 1}]]:[string range $name [expr {$cut + 1}] end]"}
}

# DRIVER LOOKUP
# The arc of the driver that sets the pin's worst slew, with the slew table's inputs and whether one
# lies beyond the table's last index. report_dcalc shows the two indices around each input, and past
# the end those are the last two.
proc driver_lookup {driver} {
  set best {}
  foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    with_output_to_variable text {report_dcalc -scene $::corner -from $input -to $driver -max -digits 3}
    set state idle
    foreach line [split $text \n] {
      if {[regexp {^\S+ [v^] -> \S+ [v^]$} $line]} {
        set arc "[get_full_name $input] $line"
        set state delay
      } elseif {$state eq "delay" && [string match {Delay = *} $line]} {
        set state slew
        set values {}
        set axes {}
        set table_slew ""
        set wave_slew ""
      } elseif {$state eq "slew" && [regexp {^-+ (\S+) = ([-\d.]+)$} $line -> variable value]} {
        lappend values $variable $value
        dict set axes $variable {}
        set first $variable
      } elseif {$state eq "slew" && [regexp {^\|\s+(\S+) = ([-\d.]+)$} $line -> variable value]} {
        lappend values $variable $value
        set second $variable
        set state columns
      } elseif {$state eq "columns" && [regexp {^\|((?:\s+[-\d.]+)+)$} $line -> numbers]} {
        dict set axes $second $numbers
        set state slew
      } elseif {$state eq "slew" && [regexp {^([-\d.]+) \|} $line -> index]} {
        dict lappend axes $first $index
      } elseif {$state eq "slew" && $line eq "Table is indexed by"} {
        set state single
      } elseif {$state eq "single" && [regexp {^\s+(\S+) = ([-\d.]+)$} $line -> variable value]} {
        lappend values $variable $value
        set first $variable
        set state single_axis
      } elseif {$state eq "single_axis" && [regexp {^((?:\s+[-\d.]+)+)$} $line -> numbers]} {
        dict set axes $first $numbers
        set state slew
      } elseif {$state eq "slew" && [regexp {^Slew = ([-\d.]+)$} $line -> table_slew]} {
        set wave_slew $table_slew
      } elseif {$state eq "slew" && [regexp {^Driver waveform slew = ([-\d.]+)$} $line -> wave_slew]} {
      } elseif {$state eq "slew" && [string match {.....*} $line]} {
        if {$table_slew eq "" || ![llength $values]} {
          error "slew_pins: unread lookup of $arc:\n$text"
        }
        set beyond {}
        foreach {variable value} $values {
          set axis [dict get $axes $variable]
          if {![llength $axis]} {
            error "slew_pins: no index for $variable in $arc:\n$text"
          }
          if {$value > [tcl::mathfunc::max {*}$axis]} {
            lappend beyond $variable
          }
        }
        if {![llength $best] || $wave_slew > [lindex $best 2]} {
          set best [list $arc $table_slew $wave_slew [expr {[llength $beyond] ? [join $beyond ,] : "no"}]]
        }
        set state idle
      }
    }
  }
  return $best
}

# TABLE
# A macro pin's transition is given in the macro's own measure (20% to 80%), a cell pin's in 10% to 90%.
set nets {}
foreach entry $worst {
  set net [get_nets -quiet -of_objects [lindex $entry 0]]
  if {$net ne ""} {
    lappend nets [get_full_name $net]
  }
}
set networks [spef_networks $out/final.spef [lsort -unique $nets]]

set stream [open $::env(TABLE) w]
puts $stream "# [join {pin direction driver driver_cell net pin_cap_ff wire_cap_ff wire_res_ohm table_slew_ps driver_slew_ps pin_slew_ps limit_ps driver_arc beyond_index} \t]"
foreach entry $worst {
  lassign $entry pin slew
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set net [get_nets -quiet -of_objects $pin]
  set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]

  set driver ""
  set on_port 0
  if {$net ne ""} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      set driver [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
      set on_port [expr {$driver ne ""}]
    }
  }
  set driver_name [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
  set driver_cell [expr {$driver eq "" ? "-" : ($on_port ? "port" : [get_property [$driver instance] ref_name])}]
  set driver_slew [expr {$driver eq "" ? "-" : [format %.1f [get_property $driver slew_max]]}]

  set pin_cap -
  set wire_cap -
  if {$net ne ""} {
    set pin_cap [format %.2f [expr {[$net pin_capacitance $scene max] * 1e15}]]
    set wire_cap [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }

  # A driver's own row takes the path to its farthest load
  set ohms -
  if {$driver ne "" && [dict exists $networks $net_name]} {
    set resistors [dict get $networks $net_name]
    if {$driver_name eq $name} {
      set ohms 0.0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set path [path_resistance $resistors [spef_pin $driver] [spef_pin $load]]
        if {$path ne "-" && $path > $ohms} {
          set ohms $path
        }
      }
    } else {
      set ohms [path_resistance $resistors [spef_pin $driver] [spef_pin $pin]]
    }
    if {$ohms ne "-"} {
      set ohms [format %.1f $ohms]
    }
  }

  set table_slew -
  set arc -
  set beyond -
  if {$driver ne "" && !$on_port} {
    set lookup [driver_lookup $driver]
    if {[llength $lookup]} {
      lassign $lookup arc table_slew wave_slew beyond
    }
  }

  # Limit of the pin in the timer, from Liberty or the SDC, or none
  set limit none
  if {$net ne ""} {
    with_output_to_variable text {report_check_types -max_slew -net $net -max_count 1000 -digits 1}
    set read 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> row_pin row_limit]} {
        incr read
        if {$row_pin eq $name} {
          set limit $row_limit
        }
      }
    }
    if {$read != [regexp -all {\((MET|VIOLATED)\)} $text]} {
      error "slew_pins: unread lines in the slew report of $net_name:\n$text"
    }
  }

  puts $stream [join [list $name $direction $driver_name $driver_cell $net_name $pin_cap $wire_cap $ohms \
    $table_slew $driver_slew [format %.1f $slew] $limit $arc $beyond] \t]
}
close $stream
puts "slew_pins: [llength $worst] pins of $out at $corner, worst [format %.1f [lindex $worst 0 1]] ps, in $::env(TABLE)"
