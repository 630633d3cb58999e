set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/final.def
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
read_spef $out/final.spef

write_figures $out/final_figures.txt
write_path_reports $out/final
