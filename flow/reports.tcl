# Early and late arrival of the rising clock edge at a pin, in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Clock sinks of the functional mode, flops and macros, each with its arrival. Clock gates and the
# divider drive the tree and are no sinks.
proc clock_sinks {clock scene} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set kind [expr {[get_property $inst ref_name] eq $::macro_master ? "macro" : "flop"}]
    set arrival [rise_arrival $pin $scene]
    if {[llength $arrival]} {
      lappend sinks [list [get_full_name $pin] $kind {*}$arrival [get_property $pin slew_max_rise]]
    }
  }
  return $sinks
}

proc mean_flop_arrival {clock scene} {
  set sum 0.0
  set count 0
  foreach sink [clock_sinks $clock $scene] {
    if {[lindex $sink 1] eq "flop"} {
      set sum [expr {$sum + [lindex $sink 3]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# FIGURES
# One line a figure, read by the run summary and the checks.
proc write_figures {path} {
  set stream [open $path w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    puts $stream [format "timing %s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $name $setup $tns $hold]
  }
  set loaded [lmap scene [sta::scenes] {$scene name}]
  foreach scene {func_slow func_fast} {
    if {$scene ni $loaded} {
      continue
    }
    foreach clock {core_clk ctl_clk} {
      set late {}
      set flops {}
      set macros {}
      set slews {}
      foreach sink [clock_sinks $clock $scene] {
        lassign $sink pin kind early arrival slew
        lappend late $arrival
        lappend slews $slew
        lappend [expr {$kind eq "macro" ? "macros" : "flops"}] $arrival
      }
      set line [format "clock %s %s sinks %d insertion %.1f skew %.1f flop_min %.1f flop_max %.1f" $clock $scene \
        [llength $late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
      if {[llength $macros]} {
        append line [format " macro_min %.1f macro_max %.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
      append line [format " slew_max %.1f" [tcl::mathfunc::max {*}$slews]]
      puts $stream $line
    }
  }

  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [string match {*FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $stream [format "cells %d slvt %d slvt_share %.1f area %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}] $area]
  close $stream
}

proc write_path_reports {prefix {electrical 1}} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > ${prefix}_${name}_max.rpt
    report_checks -scenes $name -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > ${prefix}_${name}_min.rpt
  }
  if {$electrical} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${prefix}_electrical.rpt
  }
}

# Setup repair. Where the grade buys speed with threshold voltage first, a round of swaps alone goes
# ahead, and a round that may size and buffer follows only if that round left ends under the margin.
# That round changes the cells of the failing paths alone, since a full one sizes every cell again.
proc repair_setup {margin} {
  if {$::vt_first} {
    repair_timing -setup -setup_margin $margin -skip_pin_swap {*}[vt_swap_options]
    if {[sta::worst_slack_cmd max] * 1e12 >= $margin} {
      return
    }
    repair_timing -setup -setup_margin $margin -skip_pin_swap {*}[failing_paths_options]
    return
  }
  repair_timing -setup -setup_margin $margin -skip_pin_swap
}
