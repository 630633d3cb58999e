set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

# The fast corner alone is loaded, as sign-off times hold. With the slow corner beside it, the port
# budgets of both modes count from a reference register chosen over both corners' arrivals, which
# read the shift-mode port paths 0.4 ps better than sign-off, and the divided clock takes the slow
# corner's latency up to its clock gate.
set timing_corners {fast}
set layout_in $out/9_guard.odb
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source $flow_dir/eco_round.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
read_spef $out/9_guard.spef
set block [ord::get_db_block]

# HOLD ROUND
# The slow corner's 320 ps limit on data edges is not loaded here. The kit's buffers switch about
# 2.2 times faster at the fast corner under a heavy load, so the round holds data nets to the
# equivalent, which keeps the weak hold buffers off long wires such as those to the SRAM inputs.
set_max_transition $hold_round_max_slew [current_design]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: hold %.1f ps at the fast corner on the extracted layout, aim %.1f ps" $hold $eco_hold_margin]
if {$hold < $eco_hold_margin} {
  eco_round $out/9_hold_drc.rpt {
    repair_hold $eco_hold_margin
  }
}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: hold %.1f ps at the fast corner after the round, before extraction" $hold]

check_net_names
write_db $out/9_hold.odb
write_def $out/9_hold.def
