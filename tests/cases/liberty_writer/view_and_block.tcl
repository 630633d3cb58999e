set case_dir [file dirname [file normalize [info script]]]
set out $::env(CASE_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
define_corners ss
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}

# DESIGN
read_verilog $case_dir/decode.v
link_design decode
read_sdc $::env(CASE_SDC)
if {$::env(CASE_SPEF) ne "none"} {
  read_spef $::env(CASE_SPEF)
}

# VIEW
write_timing_model -library_name decode_ss $out/decode_ss.lib

# BLOCK
# Setup at awaddr against the clk edge is the data delay from the port, less the capture latency,
# plus the register's setup time
set period [get_property [get_clocks clk] period]
set stream [open $out/block.tsv w]
puts $stream "edge\tsetup_ps"
foreach edge {rise fall} {
  set path [lindex [find_timing_paths -${edge}_from [get_ports awaddr] -path_delay max] 0]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set setup [expr {[get_property $path arrival] - $start - ([get_property $path required] - $period)}]
  puts $stream "$edge\t[format %.3f $setup]"
}
close $stream

# PATHS
foreach edge {rise fall} {
  report_checks -${edge}_from [get_ports awaddr] -path_delay max -fields {slew cap input_pins} -digits 3
}
