set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/7_route.odb
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl

# FILL
# Fill and decap went in before the detailed route. Any gap left in a row fails here.
global_connect
check_placement -verbose
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set master [$inst getMaster]
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "rows not filled: [expr {$row_area - $cell_area}] dbu2 of sites left empty"
}

# The database and the DEF are written before extraction, which drops the router's patches. The
# extraction runs on the DEF, in a step of its own.
write_db $out/8_finish.odb
write_def $out/8_finish.def
write_verilog $out/8_finish.v
