set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# One corner a session, as sign-off times each corner. With the slow and fast corners loaded together,
# the port budgets count from a mean clock arrival taken over both corners' scenes, which read the
# fast corner's hold on the token inputs 2.4 ps worse than sign-off on Release 1.2's base layout.
set timing_corners [list $corner]
set layout_in $out/final.def
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
read_spef $out/final.spef
# The constraints again, so that the port budgets count from the mean clock arrival of the extracted
# layout, as sign-off's do. Read before the parasitics alone, the recovered base's token inputs read
# 2.6 ps worse than sign-off.
read_modes

write_figures $out/final_figures_$corner.txt
# The electrical limits are the slow corner's, so its session alone reports them.
write_path_reports $out/final [expr {$corner eq "slow"}]
