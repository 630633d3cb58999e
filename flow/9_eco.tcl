set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/9_hold.odb
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source $flow_dir/eco_round.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
read_spef $out/9_hold.spef
set block [ord::get_db_block]
write_figures $out/9_hold_figures.txt
write_path_reports $out/9_hold

# VIOLATIONS
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all -line {VIOLATED} $electrical]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations on the extracted layout" $setup $hold $limits]

# REPAIR ROUND
# Hold was repaired at the fast corner alone. Both corners are loaded here for setup and the
# electrical limits, which that round did not see.
if {$setup < 0 || $limits > 0} {
  eco_round $out/9_eco_drc.rpt {
    repair_design
    repair_setup 0
  }
}

check_net_names
write_db $out/9_eco.odb
write_def $out/base_layers.def
write_verilog $out/base_layers.v
