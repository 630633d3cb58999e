set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/8_finish.odb
set clock_tree_built 1
set extracted_wires 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source $flow_dir/eco_round.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
read_spef $out/8_finish.spef
set block [ord::get_db_block]

# GUARD ROUND
# The guards are met ahead of the hold round. The route of a repaired net changes the load of the
# nets beside it, and on the 1.125 GHz revision took 11.6 fF from a macro address net that it left
# untouched, and 3 ps of hold with it.
with_output_to_variable electrical {report_check_types -max_slew -violators}
set limits [regexp -all -line {VIOLATED} $electrical]
set macro_inputs [llength [macro_inputs_over_guard]]
puts [format "guard: %d pins over their slew limits and %d macro inputs over the guard on the\
  extracted layout" $limits $macro_inputs]
if {$limits > 0 || $macro_inputs > 0} {
  eco_round $out/9_guard_drc.rpt {
    repair_design
  }
  puts [format "guard: %d macro inputs over the guard after the round, before extraction" \
    [llength [macro_inputs_over_guard]]]
}

check_net_names
write_db $out/9_guard.odb
write_def $out/9_guard.def
