set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

# HOLD AT THE SCAN INPUTS, SHIFT MODE ALONE (1.25 GHz grade)
# Sign-off times each mode in a session of its own, with the parasitics read ahead of the constraints,
# and counts the shift-mode port budgets from the register nearest the mean clock arrival of that
# session. The hold round times both modes together and reads the parasitics after the constraints,
# so its reference register differs: on the grade's revision it read the scan inputs 2.8 ps better
# than sign-off (scan_in[2] +11.4 against +8.6 ps at FF). This round times the shift mode alone, as
# sign-off does, and pads the paths from the scan inputs to the hold round's aim. The scan inputs reach
# only the scan inputs of flops, and the functional mode cuts them, so the padding moves no other
# path. Nothing else is repaired here.
define_corners fast
foreach lib [concat $fast_libs $macro_lib] {
  read_liberty $lib
}
read_db $out/9_eco.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance [dict get $mesh_rc M8]
set_layer_rc -layer M9 -resistance [dict get $mesh_rc M9]
read_spef $out/base_layers.spef
set clock_tree_built 1
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints shift.sdc]}]
read_sdc $shift_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source $flow_dir/eco_round.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
set block [ord::get_db_block]

# Only the paths from the scan inputs are looked at and repaired.
set scan_inputs [get_ports scan_in*]
set other_inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[string match scan_in* [get_full_name $port]] || [get_full_name $port] eq "clk" ? [continue] : $port}
}]
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs

proc scan_input_hold {} {
  set worst {}
  foreach port $::scan_inputs {
    set path [lindex [find_timing_paths -path_delay min -from $port] 0]
    if {[llength $path]} {
      set slack [expr {[$path slack] * 1e12}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port]]
      }
    }
  }
  if {![llength $worst]} {
    error "no hold path from the scan inputs"
  }
  return $worst
}

set_max_transition $hold_round_max_slew [current_design]
lassign [scan_input_hold] hold port
puts [format "shift hold: %.1f ps at %s, the worst scan input at FF in shift mode alone, aim %.1f ps" \
  $hold $port $eco_hold_margin]
if {$hold < $eco_hold_margin} {
  eco_round $out/9_shift_drc.rpt {
    unset_dont_use $::hold_buffers
    repair_timing -hold -hold_margin $::eco_hold_margin {*}[hold_repair_options]
    set_dont_use $::hold_buffers
  }
  lassign [scan_input_hold] hold port
  puts [format "shift hold: %.1f ps at %s after the round, before extraction" $hold $port]
}

check_net_names
write_db $out/9_shift.odb
write_def $out/9_shift.def
write_verilog $out/9_shift.v
