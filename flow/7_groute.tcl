set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/6_cts.odb
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# Only gcell edges with no free track left stop the flow.
utl::teeStringBegin
global_route -congestion_report_file $out/7_congestion.rpt -congestion_iterations 100 -verbose
puts "global route: [short_edges [utl::teeStringEnd]] gcell edges short of tracks"
estimate_parasitics -global_routing
write_figures $out/7_groute_before.txt

# REPAIR
global_route -start_incremental
repair_design
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
utl::teeStringBegin
global_route -end_incremental
set edges [short_edges [utl::teeStringEnd]]
puts "global route: $edges gcell edges short of tracks after repair"
estimate_parasitics -global_routing

# FILL
# Fill and decap cells go in before the detailed route, so that the router sees them.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $out/7_groute.odb
write_figures $out/7_groute_figures.txt
write_path_reports $out/7_groute

# Detailed routing starts only with no overflow and timing nearly met.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$edges > 0} {
  error "global route is short of tracks on $edges gcell edges"
}
if {$setup < -$route_setup_gate || $hold < -$route_hold_gate} {
  error "timing too far from met for the detailed route"
}
