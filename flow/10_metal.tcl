set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/metal_apply.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

# START
# The frozen start itself: the base-layer DEF that sign-off compares the final layout with.
set layout_in $out/base_layers.def
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
set block [ord::get_db_block]

# EDITS
# The same edit list as the proof (10_edit.v). The connections before routing are written, and
# the stage fails unless its connections are the proved ones.
global_route -start_incremental
set touched [apply_metal_edits $block $out]
write_connections $block $out/10_metal_edit.conn

# ROUTE
# The touched nets' wires are taken out, and the incremental global route lays guides for them
# alone. The detailed route lays them again; no wire is fixed and no repair runs.
set removed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "metal change: wires of $removed of [llength $touched] touched nets taken out"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/10_metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
set violations [regexp -all -line {^violation type} [read [open $out/10_metal_drc.rpt]]]
puts "metal change: detailed route ends with $violations violations"
if {$violations > 0} {
  error "metal change: $violations router violations"
}

write_db $out/10_metal.odb
write_def $out/final.def
write_verilog $out/final.v
