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
source $flow_dir/read_layout.tcl
read_layout $out/final.def
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $out/final.spef

# PATH CLASSES
# Each class is a set of report_checks arguments. The worst path of each is written for setup and hold.
set banks [get_cells -quiet {g_bank*u_sram.u_ram}]
set bank_registers [get_cells -quiet {g_bank*u_bank.*}]
set stage_registers [get_cells -quiet {u_stage.*}]
set select_registers [get_cells -quiet {u_near_buf.*}]
set near_words [get_pins -quiet {u_stage.word_data*/D}]
set control [get_clocks ctl_clk]
set classes [list \
  worst {} \
  sram_to_bank [list -from $banks -to $bank_registers] \
  bank_to_stage [list -from $bank_registers -to $stage_registers] \
  near_select [list -from $select_registers -to $near_words] \
  into_sram [list -to $banks] \
  input_ports [list -from [all_inputs -no_clocks]] \
  output_ports [list -to [all_outputs]] \
  control_clock [list -to $control] \
  core_from_control [list -from $control -to [get_clocks core_clk]] \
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
close $stream
