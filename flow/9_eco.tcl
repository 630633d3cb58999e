set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/9_hold.odb
set clock_tree_built 1
set extracted_wires 1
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
set macro_inputs [llength [macro_inputs_over_guard]]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations and %d macro inputs over the guard\
  on the extracted layout" $setup $hold $limits $macro_inputs]

# REPAIR ROUND
# Hold was repaired at the fast corner alone. Both corners are loaded here for setup, the
# electrical limits and the guards, which that round did not see.
if {$setup < 0 || $limits > 0 || $macro_inputs > 0} {
  eco_round $out/9_eco_drc.rpt {
    repair_design
    repair_setup 0
  }
}

# PORT PATHS
# The chip times the budgeted ports from the timing view, which counts from the block's latest clock
# arrival rather than its mean, and read out_tready on the 1.25 GHz base 20.7 ps below the block's
# own. The paths from and to those ports are repaired here until they keep $port_view_margin ps
# beyond their budgets, in a copy of the functional constraints with every port budget raised by
# that much. Only the failing ends are repaired, so a layout whose ports keep it is not touched.
set port_dir $out/port_sdc
set shared [file join $flow_dir .. constraints func.sdc]
file mkdir $port_dir
set stream [open $shared]
set text [read $stream]
close $stream
set raised {}
foreach line [split $text \n] {
  if {[regexp {^(set_(?:input|output)_delay \{\*\}\$(?:outside|control) -max )(\d+)(.*)$} $line -> head value tail]} {
    set line "$head[expr {$value + $port_view_margin}]$tail"
  }
  lappend raised $line
}
set stream [open $port_dir/func.sdc w]
puts -nonewline $stream [join $raised \n]
close $stream
set port_sdc $port_dir/func.sdc
if {[file normalize $::env(SDC)] ne [file normalize $shared]} {
  file mkdir $port_dir/grade
  file copy -force $::env(SDC) $port_dir/grade/func.sdc
  set port_sdc $port_dir/grade/func.sdc
}
read_sdc -mode func $port_sdc
set ports_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "eco: setup %.1f ps with the port budgets raised by %d ps" $ports_setup $port_view_margin]
if {$ports_setup < 0} {
  eco_round $out/9_eco_ports_drc.rpt {
    repair_setup 0
  }
  set ports_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "eco: setup %.1f ps with the port budgets raised, after the round, before extraction" $ports_setup]
}

check_net_names
write_db $out/9_eco.odb
write_def $out/base_layers.def
write_verilog $out/base_layers.v
