set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# One corner a session, as the timing views are written
set libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
define_corners $corner
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
source $flow_dir/read_layout.tcl
read_layout $out/final.def
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $out/final.spef

# Times are read off the full report of the worst path, relative to the clock edge at the clk pin.
# A setup or hold figure is what the port must meet against that edge, without the clock uncertainty,
# which the chip sets for itself.
proc path_report {args} {
  with_output_to_variable text {report_checks {*}$args -format full_clock -digits 3 -no_line_splits}
  return $text
}

proc path_times {text} {
  set edges {}
  set pins {}
  set arrival {}
  set library {}
  foreach line [split $text \n] {
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[\^v] (\S+) \(} $line -> time pin]} {
      lappend pins [list $pin $time [llength $edges]]
    } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time} $line -> delay]} {
      set library $delay
    } elseif {$arrival eq "" && [regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    }
  }
  if {[llength $edges] != 2 || $arrival eq ""} {
    return {}
  }
  dict create edges $edges pins $pins arrival $arrival library $library
}

# The pin's time in the launch (1) or capture (2) half of the report
proc pin_time {found pin half} {
  foreach entry [dict get $found pins] {
    lassign $entry name time where
    if {$name eq $pin && $where == $half} {
      return $time
    }
  }
  error "port_timing: $pin missing from the report"
}

# Time of the register clock pin that ends the path
proc capture_time {found} {
  set last {}
  foreach entry [dict get $found pins] {
    if {[lindex $entry 2] == 2} {
      set last [lindex $entry 1]
    }
  }
  return $last
}

proc input_figures {port edge} {
  set figures {}
  foreach side {max min} {
    set found [path_times [path_report -${edge}_from [get_ports $port] -path_delay $side]]
    if {![dict size $found]} {
      return {}
    }
    set data [expr {[dict get $found arrival] - [pin_time $found $port 1]}]
    set latency [expr {[capture_time $found] - [lindex [dict get $found edges] 1]}]
    set library [dict get $found library]
    if {$library eq ""} {
      error "port_timing: no library check on the path from $port"
    }
    if {$side eq "max"} {
      lappend figures setup [expr {$data - $latency - $library}]
    } else {
      lappend figures hold [expr {$latency + $library - $data}]
    }
  }
  return $figures
}

proc output_figures {port edge} {
  set figures {}
  foreach side {max min} {
    set found [path_times [path_report -${edge}_to [get_ports $port] -path_delay $side]]
    if {![dict size $found]} {
      return {}
    }
    lappend figures [dict get {max late min early} $side] \
      [expr {[dict get $found arrival] - [lindex [dict get $found edges] 0]}]
  }
  return $figures
}

# TABLE
# Each figure is given for a rising and a falling edge at the port. The chip applies its own derates to
# the delay arcs of the timing view, so the figures are given both as signed off (derated) and without
# derates (plain).
set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_name $port}]]
set rows {}
foreach derate {derated plain} {
  if {$derate eq "plain"} {
    foreach side {-early -late} {
      set_timing_derate $side -cell_delay 1.0
      set_timing_derate $side -net_delay 1.0
      set_timing_derate $side -cell_delay 1.0 [get_lib_cells */$macro_master]
    }
  }
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set load [expr {$direction eq "output" ? [sta::port_ext_pin_cap [get_ports $port] max] * 1e15 : 0}]
    foreach edge {rise fall} {
      set figures [expr {$direction eq "input" ? [input_figures $port $edge] : [output_figures $port $edge]}]
      foreach {kind value} $figures {
        lappend rows [list $port $kind $edge $derate [format %.3f $value] [format %.3f $load]]
      }
    }
  }
}

set stream [open $::env(TABLE) w]
puts $stream "port\tfigure\tedge\tderate\tps\tload_ff"
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
