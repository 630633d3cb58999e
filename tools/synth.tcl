# usage (from the project root): gatesyn tools/synth.tcl [NEAR_BYTES=N] [OUT=DIR] [SDC=FILE] [SOURCES...]

# ARGUMENTS
set near_bytes ""
set out_dir build/synth
set sdc constraints/func.sdc
set sources {}
foreach word $argv {
  if {[regexp {^NEAR_BYTES=(\d+)$} $word -> value]} {
    set near_bytes $value
  } elseif {[regexp {^OUT=(.+)$} $word -> value]} {
    set out_dir $value
  } elseif {[regexp {^SDC=(.+)$} $word -> value]} {
    set sdc $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  set sources [lsort [glob rtl/*.sv]]
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Slow corner only. LVT comes first and is the only flavour allowed for flops
# and clock gates. The macro goes last because the first file sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeram7_2048x39.lib

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram7_2048x39.lef]
flow_source $platform/setRC.tcl

# CELLS
# Flops are limited to DFFHQNx1-x3 of LVT, the ones that have a scan twin
# (SDFHx1-x3). DFFHQx4 has none. The weakest drives are barred as in the
# platform, and scan flops are swapped in by the layout scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}
unset_dont_use {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L ICGx1_ASAP7_75t_L}

# DESIGN
set rtl_options {}
if {$near_bytes ne ""} {
  lappend rtl_options -parameter NEAR_BYTES=$near_bytes
}
read_rtl -top mataro_hb {*}$rtl_options $sources

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check can pair every register of the netlist with the RTL.
set_reset_inputs {rst_n ctl_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
# A grade's constraints read the shared functional file one folder up, so that folder may be read too.
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file join [file dirname $sdc] ..]] $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/mataro_hb.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_cell_usage -flat > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
