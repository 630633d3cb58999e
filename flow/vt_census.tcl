set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set started [clock milliseconds]

# One corner a session, with the parasitics read ahead of the constraints as sign-off reads them, so
# that the port budgets count from the same mean clock arrival
set corner_libs [list slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "vt_census: CORNER must be slow, typical or fast, not $corner"
}
define_corners $corner
foreach lib [concat [dict get $corner_libs $corner] $macro_lib] {
  read_liberty $lib
}
source $flow_dir/read_layout.tcl
read_layout $out/$::env(DEF)
read_spef $out/$::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set scene [lindex [sta::scenes] 0]

# PATH CLASSES
# The sets of flow/path_classes.tcl, by name. A path belongs to the first class whose start and end
# sets hold it, with paths into a clock gate's enable after them and other paths last.
proc name_set {objects what} {
  if {![llength $objects]} {
    error "vt_census: no $what in the layout"
  }
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}
set banks [name_set [get_cells -quiet {g_bank*u_sram.u_ram}] banks]
set bank_registers [name_set [get_cells -quiet {g_bank*u_bank.*}] "bank registers"]
set stage_registers [name_set [get_cells -quiet {u_stage.*}] "stage registers"]
set select_registers [name_set [get_cells -quiet {u_near_buf.*}] "near-buffer registers"]
set near_words [name_set [get_pins -quiet {u_stage.word_data*/D}] "near words"]
set pending_flags [name_set [get_cells -quiet {u_stage.pending*}] "pending flags"]
set sequencer_registers [name_set [get_cells -quiet {u_copy_seq.*}] "sequencer registers"]
set input_ports [name_set [all_inputs -no_clocks] "input ports"]
set output_ports [name_set [all_outputs] "output ports"]
set clock_gates [name_set [get_cells -quiet -filter "ref_name =~ $clock_gate_pattern" *] "clock gates"]

proc cell_of {pin_name} {
  if {[regexp {^(.+)/[^/]+$} $pin_name -> cell]} {
    return $cell
  }
  return ""
}

proc clock_of {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set from [cell_of $start]
  set to [cell_of $end]
  set launch [clock_of [get_property $path startpoint_clock]]
  set capture [clock_of [get_property $path endpoint_clock]]
  if {[dict exists $::pending_flags $from] && [dict exists $::sequencer_registers $to]} {
    return pending_to_sequencer
  }
  if {[dict exists $::banks $from] && [dict exists $::bank_registers $to]} {
    return sram_to_bank
  }
  if {[dict exists $::bank_registers $from] && [dict exists $::stage_registers $to]} {
    return bank_to_stage
  }
  if {[dict exists $::select_registers $from] && [dict exists $::near_words $end]} {
    return near_select
  }
  if {[dict exists $::banks $to]} {
    return into_sram
  }
  if {[dict exists $::input_ports $start]} {
    return input_ports
  }
  if {[dict exists $::output_ports $end]} {
    return output_ports
  }
  if {$capture eq "ctl_clk"} {
    return control_clock
  }
  if {$launch eq "ctl_clk" && $capture eq "core_clk"} {
    return core_from_control
  }
  if {[dict exists $::clock_gates $to] && [string match */ENA $end]} {
    return clock_gate_enable
  }
  return other
}

# CELL KINDS
set master_types [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set master_types [$master getName] [$master getType]
  }
}

proc flavour {master} {
  if {$master eq $::macro_master} {
    return macro
  }
  foreach {suffix name} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $master]} {
      return $name
    }
  }
  return other
}

proc kind {inst name master} {
  if {[dict get $::master_types $master] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match FILLER* $master]} {
    return filler
  }
  if {[string match DECAP* $master]} {
    return decap
  }
  if {[string match spare_* $name]} {
    return spare
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  return logic
}

# CLOCK CELLS
# A clock cell's slack is that of the paths launched from the registers that it clocks, and no path
# search goes through a clock pin. Its path is searched from the worst register clock pin below it.
set clock_sinks [dict create]
proc worst_clock_sink {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::clock_sinks $name]} {
    return [dict get $::clock_sinks $name]
  }
  set worst ""
  set worst_pin ""
  foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {![sta::is_clock $out]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set candidates {}
      if {[get_property $load is_register_clock]} {
        lappend candidates $load
      }
      set cell [$load instance]
      if {[kind $cell [get_full_name $cell] [get_property $cell ref_name]] eq "clock"} {
        set below [worst_clock_sink $cell]
        if {$below ne ""} {
          lappend candidates $below
        }
      }
      foreach pin $candidates {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set worst_pin $pin
        }
      }
    }
  }
  dict set ::clock_sinks $name $worst_pin
  return $worst_pin
}

# CENSUS
# The worst pin of each cell gives its slack, a data pin ahead of a clock pin of the same slack. Only
# cells under the threshold have their path found, with one search through that pin.
set class_threshold 60.0
set stream [open $::env(TABLE) w]
puts $stream "# layout $out def $::env(DEF) spef $::env(SPEF) corner $corner"
puts $stream "instance\tmaster\tflavour\tkind\tleakage_w\tslack_ps\tclass"
set rows 0
set searched 0
set astray 0
set leakage_sum 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set kind [kind $inst $name $master]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    if {$kind ni {tap filler decap}} {
      error "vt_census: $name ($master) has no timing view"
    }
    set cell_leakage ""
  } else {
    set cell_leakage [lindex [sta::instance_power $inst $scene] 2]
    set leakage_sum [expr {$leakage_sum + $cell_leakage}]
    set cell_leakage [format %.6e $cell_leakage]
  }

  set worst ""
  set worst_pin ""
  set on_clock 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set clock_pin [sta::is_clock $pin]
    if {$worst eq "" || $slack < $worst - 0.05 || ($slack < $worst + 0.05 && $on_clock && !$clock_pin)} {
      set worst $slack
      set worst_pin $pin
      set on_clock $clock_pin
    }
  }

  # The figure is rounded as written before it is held to the threshold, so the table agrees with itself
  if {$worst ne ""} {
    set worst [format %.1f $worst]
  }
  set class ""
  if {$worst ne "" && $worst < $class_threshold} {
    if {$on_clock} {
      set sink [worst_clock_sink $inst]
      if {$sink eq ""} {
        error "vt_census: no register below the clock pin [get_full_name $worst_pin], slack $worst ps"
      }
      set paths [find_timing_paths -from $sink -path_delay max -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      error "vt_census: no setup path for [get_full_name $worst_pin], slack $worst ps"
    }
    set path [lindex $paths 0]
    set class [path_class $path]
    incr searched
    if {abs([get_property $path slack] - $worst) > 0.5} {
      incr astray
      puts [format "vt_census: %s reads %.1f ps, its path %.1f ps" $name $worst [get_property $path slack]]
    }
  }
  puts $stream [join [list $name $master [flavour $master] $kind $cell_leakage $worst $class] \t]
  incr rows
}
close $stream

# The cells' leakage must add up to the power report's total, or some cell was left out
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  error "vt_census: no total line in the power report"
}
if {abs($leakage_sum - $leakage) > 1e-3 * $leakage} {
  error [format "vt_census: cells leak %.6e W, the power report %.6e W" $leakage_sum $leakage]
}
puts [format "vt_census: %s %s, %d cells, %d paths searched, %d of them off the cell's slack, leakage %.4f mW, %.1f s" \
  $corner $::env(DEF) $rows $searched $astray [expr {$leakage * 1e3}] [expr {([clock milliseconds] - $started) / 1e3}]]
