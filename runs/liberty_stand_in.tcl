set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/read_layout.tcl
set out $::env(LAYOUT_DIR)
set_thread_count 4

# SS alone, as the views are written
define_corners ss
foreach lib [concat $slow_libs $macro_lib] {
  read_liberty $lib
}
read_layout $out/final.def
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $out/final.spef

# This writer relates arcs to a clock's own pins only, so with ctl_clk defined on the divider's gate
# the control ports get none. Without it, clk reaches the control registers through that gate.
if {$::env(DROP_CTL) == 1} {
  delete_generated_clock [get_clocks ctl_clk]
}
write_timing_model -library_name mataro_hb_ss $::env(VIEW_OUT)
