set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/read_layout.tcl
source $flow_dir/metal_apply.tcl
set out $::env(LAYOUT_DIR)

# The edited netlist, before any routing, for the proof against the changed RTL.
read_layout $out/base_layers.def
apply_metal_edits [ord::get_db_block] $out
write_verilog $out/10_edit.v
write_connections [ord::get_db_block] $out/10_edit.conn
