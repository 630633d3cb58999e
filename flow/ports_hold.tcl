set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

# HOLD AT THE INPUT PORTS, ONE MODE ALONE (1.25 GHz grade)
# Sign-off times each mode in a session of its own, with the parasitics read ahead of the constraints,
# and counts the port budgets from the register nearest the mean clock arrival of that session. The
# hold round times both modes together and reads the parasitics after the constraints, so its
# reference register differs: on the grade's revision it read the scan inputs in shift mode 2.8 ps and
# the token inputs in the functional mode 1.1 ps better than sign-off (scan_in[2] +11.4 against +8.6,
# tok_data[6] +10.5 against +9.4 ps at FF). Each of these two stages times one mode alone, as sign-off
# does, and pads the paths from the input ports to the hold round's aim. Nothing else is repaired:
# paths from registers are not looked at. The functional mode comes first, so that its setup checks
# see its padding; the scan inputs reach only the scan inputs of flops, which it cuts.
# Set by the stage's own script: ports_mode (func or shift), ports_in (database), ports_spef, ports_out.
define_corners fast
foreach lib [concat $fast_libs $macro_lib] {
  read_liberty $lib
}
read_db $out/$ports_in.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance [dict get $mesh_rc M8]
set_layer_rc -layer M9 -resistance [dict get $mesh_rc M9]
read_spef $out/$ports_spef.spef
set clock_tree_built 1
if {$ports_mode eq "shift"} {
  read_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints shift.sdc]}]
} else {
  read_sdc $::env(SDC)
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source $flow_dir/eco_round.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
set block [ord::get_db_block]

# Only the paths from the input ports are looked at and repaired.
set inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] eq "clk" ? [continue] : $port}
}]
set_false_path -hold -from [all_registers]

proc input_hold {} {
  set worst {}
  foreach port $::inputs {
    set path [lindex [find_timing_paths -path_delay min -from $port] 0]
    if {[llength $path]} {
      set slack [expr {[$path slack] * 1e12}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port]]
      }
    }
  }
  if {![llength $worst]} {
    error "no hold path from the input ports"
  }
  return $worst
}

set_max_transition $hold_round_max_slew [current_design]
lassign [input_hold] hold port
puts [format "port hold: %.1f ps at %s, the worst input at FF in mode %s alone, aim %.1f ps" \
  $hold $port $ports_mode $eco_hold_margin]

# After the leakage recovery the stage only checks: a hold buffer would add a cell to a layout that
# may differ from its input in cell masters alone, and it would be placed without seeing setup at SS.
if {[info exists ports_check] && $ports_check} {
  if {$hold < $eco_hold_margin} {
    error [format "port hold: %s at %.1f ps in mode %s would be padded after the recovery" $port $hold $ports_mode]
  }
  return
}
if {$hold < $eco_hold_margin} {
  eco_round $out/${ports_out}_drc.rpt {
    unset_dont_use $::hold_buffers
    repair_timing -hold -hold_margin $::eco_hold_margin {*}[hold_repair_options]
    set_dont_use $::hold_buffers
  }
  lassign [input_hold] hold port
  puts [format "port hold: %.1f ps at %s after the round, before extraction" $hold $port]
}

check_net_names
write_db $out/$ports_out.odb
write_def $out/$ports_out.def
write_verilog $out/$ports_out.v
