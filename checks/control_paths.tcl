set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set table_path $::env(TABLE)
set_thread_count 4

# LAYOUT AT THE SLOW CORNER
define_corners slow
foreach lib [concat $slow_libs $macro_lib] {
  read_liberty $lib
}
source $root/flow/read_layout.tcl
read_layout $layout/final.def
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $layout/final.spef

# The slave answers every transfer with OKAY, so these outputs are tied off and have no path
set constant_ports {csr_bresp* csr_rresp*}
set control_clock ctl_clk
set path_limit 100000

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Name of a path's end: its instance for a register pin, the port itself otherwise
proc point_owner {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

proc is_tie {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  string match TIE* [get_property [get_property $pin instance] ref_name]
}

# PORTS
set inputs [lsort -dictionary [lmap port [get_ports -quiet -filter "direction == input" csr_*] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [get_ports -quiet -filter "direction == output" {csr_* irq}] {get_full_name $port}]]
set failures {}
if {![llength $inputs] || ![llength $outputs]} {
  lappend failures "no csr_ input or output ports in $layout"
}
set rows {}

# INPUTS
# Every endpoint that the port reaches must carry a setup check on a register clocked by ctl_clk
foreach port $inputs {
  set reached {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs all] {
    if {[get_full_name $pin] ne $port} {
      dict set reached [point_owner $pin] 1
    }
  }
  set timed {}
  set clocks {}
  set worst {}
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count 1]
  foreach path $paths {
    set end [get_property $path endpoint]
    set owner [point_owner $end]
    set launch [clock_name [$path source_clk]]
    set capture [clock_name [$path target_clk]]
    dict set timed $owner 1
    dict set clocks $capture 1
    if {[get_property $end is_port] || [$path check_role] ne "setup"} {
      lappend failures "$port reaches [get_full_name $end], which is no register ([$path check_role])"
    } elseif {$launch ne $control_clock || $capture ne $control_clock} {
      lappend failures "$port reaches $owner on $capture, launched on $launch"
    }
    if {$capture ne "none" && ($worst eq "" || [$path slack] < $worst)} {
      set worst [$path slack]
    }
  }
  foreach owner [dict keys $reached] {
    if {![dict exists $timed $owner]} {
      lappend failures "$port reaches $owner, which has no timed path"
    }
  }
  if {![dict size $reached] && ![llength $paths]} {
    lappend failures "$port reaches no endpoint"
  }
  lappend rows [list $port in [dict size $reached] [lsort [dict keys $clocks]] $worst]
}

# OUTPUTS
# Every startpoint behind the port must be a register clocked by ctl_clk, through logic alone
foreach port $outputs {
  set sources {}
  set ties 0
  foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat -trace_arcs all] {
    if {[get_full_name $pin] eq $port} {
      continue
    }
    if {[is_tie $pin]} {
      incr ties
    } else {
      dict set sources [point_owner $pin] 1
    }
  }
  set timed {}
  set clocks {}
  set worst {}
  set paths [find_timing_paths -to [get_ports $port] -path_delay max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    set owner [point_owner $start]
    set launch [clock_name [$path source_clk]]
    set capture [clock_name [$path target_clk]]
    dict set timed $owner 1
    dict set clocks $launch 1
    if {[get_property $start is_port]} {
      lappend failures "$port is reached from input $owner"
    } elseif {$launch ne $control_clock || $capture ne $control_clock} {
      lappend failures "$port is launched from $owner on $launch, captured on $capture"
    }
    if {$capture ne "none" && ($worst eq "" || [$path slack] < $worst)} {
      set worst [$path slack]
    }
  }
  foreach owner [dict keys $sources] {
    if {![dict exists $timed $owner]} {
      lappend failures "$port is driven from $owner, which has no timed path"
    }
  }
  set constant 0
  foreach pattern $constant_ports {
    if {[string match $pattern $port]} {
      set constant 1
    }
  }
  if {$constant && $ties && ![dict size $sources]} {
    dict set clocks constant 1
  } elseif {$ties} {
    lappend failures "$port is driven from a tie cell"
  } elseif {![dict size $sources]} {
    lappend failures "$port has no startpoint"
  }
  lappend rows [list $port out [dict size $sources] [lsort [dict keys $clocks]] $worst]
}

# TABLE
# One row a bus: registers reached (inputs) or launching (outputs) per bit, and the worst setup slack
set buses {}
set bus_direction {}
set bus_counts {}
set bus_clocks {}
set bus_slacks {}
foreach row $rows {
  lassign $row port direction count clocks worst
  set bus [regsub {\[\d+\]$} $port {}]
  dict lappend bus_direction $bus $direction
  dict lappend bus_counts $bus $count
  dict lappend bus_clocks $bus {*}$clocks
  if {$worst ne ""} {
    dict lappend bus_slacks $bus $worst
  }
  if {$bus ni $buses} {
    lappend buses $bus
  }
}

set lines [list [format "%-14s %-4s %5s %-10s %-17s %10s" port dir bits registers clocks setup_ps]]
foreach bus $buses {
  set counts [dict get $bus_counts $bus]
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set clocks [lsort -unique [dict get $bus_clocks $bus]]
  set slack -
  if {[dict exists $bus_slacks $bus]} {
    set slack [format %.1f [expr {[tcl::mathfunc::min {*}[dict get $bus_slacks $bus]] * 1e12}]]
  }
  lappend lines [format "%-14s %-4s %5d %-10s %-17s %10s" $bus [lindex [dict get $bus_direction $bus] 0] \
    [llength $counts] [expr {$low == $high ? $low : "$low-$high"}] [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $slack]
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary "control paths $verdict: [llength $inputs] inputs, [llength $outputs] outputs, [llength $failures] failures ($layout)"

# The table shows the first failures, and the list beside it every one
set failure_path [file rootname $table_path]_failures.txt
set stream [open $failure_path w]
puts -nonewline $stream [join [lmap failure $failures {string cat $failure \n}] ""]
close $stream

foreach failure [lrange $failures 0 19] {
  lappend lines "  $failure"
}
if {[llength $failures] > 20} {
  lappend lines "  and [expr {[llength $failures] - 20}] more in $failure_path"
}
lappend lines $summary
set stream [open $table_path w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
