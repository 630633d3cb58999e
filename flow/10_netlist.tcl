set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/read_layout.tcl
set out $::env(LAYOUT_DIR)

read_layout $out/final.def
write_verilog $out/final.v
