set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# One corner a session, as for the clock dump
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
define_corners $corner
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
# The layout of a step: the final one with its extracted parasitics, or the placed one (ideal clocks)
# or the one after the clock tree (propagated), both with wires estimated from placement.
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "final"}]
if {$step eq "final"} {
  # The parasitics come first, as sign-off reads them, so that the port budgets count from the mean
  # clock arrival of the extracted layout
  source $flow_dir/read_layout.tcl
  read_layout $out/final.def
  read_spef $out/final.spef
  set clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  read_db $out/$step.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set clock_tree_built [expr {$step ne "5_place"}]
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# PATH CLASSES
# Each class is a set of report_checks arguments. The worst path of each is written for setup and hold.
set banks [get_cells -quiet {g_bank*u_sram.u_ram}]
set bank_registers [get_cells -quiet {g_bank*u_bank.*}]
set stage_registers [get_cells -quiet {u_stage.*}]
set select_registers [get_cells -quiet {u_near_buf.*}]
set near_words [get_pins -quiet {u_stage.word_data*/D}]
set pending_flags [get_cells -quiet {u_stage.pending*}]
set sequencer_registers [get_cells -quiet {u_copy_seq.*}]
set control [get_clocks ctl_clk]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $clock_gate_pattern" *] -filter "name == ENA"]
set classes [list \
  worst {} \
  pending_to_sequencer [list -from $pending_flags -to $sequencer_registers] \
  sram_to_bank [list -from $banks -to $bank_registers] \
  bank_to_stage [list -from $bank_registers -to $stage_registers] \
  near_select [list -from $select_registers -to $near_words] \
  into_sram [list -to $banks] \
  input_ports [list -from [all_inputs -no_clocks]] \
  output_ports [list -to [all_outputs]] \
  control_clock [list -to $control] \
  core_from_control [list -from $control -to [get_clocks core_clk]] \
  clock_gate_enable [list -to $gate_enables] \
]

set stream [open $::env(DUMP) w]
puts $stream "corner\tclass\tcheck\tslack_ps\tstart\tend\tcells"
foreach {name arguments} $classes {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $stream [join [list $corner $name $check none - - 0] \t]
      continue
    }
    set path [lindex $paths 0]
    set points [$path points]
    set start [get_full_name [[lindex $points 0] pin]]
    set end [get_full_name [[lindex $points end] pin]]
    set slack [format %.1f [expr {[$path slack] * 1e12}]]
    puts $stream [join [list $corner $name $check $slack $start $end [expr {[llength $points] / 2}]] \t]
  }
}
# Leakage of the whole block at this corner, from the power report's total line (watts)
with_output_to_variable power {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  error "path_classes: no total line in the power report"
}
puts $stream [format "# leakage_mw %.4f" [expr {$leakage * 1e3}]]
close $stream
