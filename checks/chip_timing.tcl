set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set table_path $::env(TABLE)

# LIBRARIES AND NETLIST
# One corner a session. The chip's drivers are the RVT buffers that the block's constraints name.
set corner_libs [dict get [list ss $slow_libs ff $fast_libs] $corner]
read_lef $tech_lef
read_lef [lsearch -inline -glob $cell_lefs *_R_*]
read_lef $views/mataro_hb.lef
read_liberty [lsearch -inline -glob $corner_libs *INVBUF_RVT*]
read_liberty $views/mataro_hb_$corner.lib
read_verilog $::env(NETLIST)
link_design mataro_hb_chip
set block u_mataro_hb

# CHIP CLOCK
# At the block's own core period, read from its functional constraints
set period $::env(PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# PORT REFERENCE
# The chip is modelled with delays at its ports rather than with registers. The budgets are the
# neighbours' share of the cycle, and a chip register with one buffer would use a small part of it,
# so a register model would time a faster chip than the limits allow. The budgets count from the
# block's register clock. A clock tree builder balances the chip's registers to the view's insertion
# delay, so the virtual clocks of the port delays carry the latest rising latency through the
# block's clock pin, read before any derate is set.
with_output_to_variable latency_report {report_clock_latency -clock clk -include_internal_latency -digits 3}
if {![regexp -line {^\s*[-\d.]+\s+([-\d.]+)\s+latency$} $latency_report -> register_latency]} {
  error "chip_timing: no clock latency through $block/clk"
}
create_clock -name chip_core -period $period
set_clock_latency $register_latency [get_clocks chip_core]

# The view gives the AXI4-Lite and interrupt arcs against clk, and the block's chip constraints give
# those paths two cycles of it, so the host's clock is set up at the core period too.
create_clock -name chip_host -period $period
set_clock_latency $register_latency [get_clocks chip_host]

# UNCERTAINTY
set_clock_uncertainty -setup 27 [get_clocks {clk chip_core}]
set_clock_uncertainty -hold 8 [get_clocks {clk chip_core chip_host}]

# The block's AXI4-Lite budget leaves 53 ps to its control clock, which the view presents as clk, so
# the paths to and from the host carry that figure instead of the core clock's.
foreach {from to} {chip_host clk clk chip_host} {
  set_clock_uncertainty -setup 53 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
}

# DERATES
# The chip's own, applied to the view's delay arcs, which are written without them. The setup and
# hold arcs carry the block's derates as signed off.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# TOKEN LINK
set_input_delay -clock chip_core -max 400 [get_ports {tok_valid tok_data* ctl_phase}]
set_input_delay -clock chip_core -min 0 [get_ports {tok_valid tok_data* ctl_phase}]
set_output_delay -clock chip_core -max 400 [get_ports tok_ready]
set_output_delay -clock chip_core -min 0 [get_ports tok_ready]

# OUTPUT STREAM
set_input_delay -clock chip_core -max 445 [get_ports out_tready]
set_input_delay -clock chip_core -min 0 [get_ports out_tready]
set_output_delay -clock chip_core -max 445 [get_ports -filter "direction == output" out_*]
set_output_delay -clock chip_core -min 0 [get_ports -filter "direction == output" out_*]

# AXI4-LITE AND INTERRUPT
set_input_delay -clock chip_host -max 890 [get_ports -filter "direction == input" csr_*]
set_input_delay -clock chip_host -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay -clock chip_host -max 890 [get_ports -filter "direction == output" {csr_* irq}]
set_output_delay -clock chip_host -min 0 [get_ports -filter "direction == output" {csr_* irq}]

# RESETS
# The block bounds the wire from each reset pin to its synchronizer by one cycle, which the view gives
# as a setup arc on clk. The chip's reset is taken to leave a register on the block's register clock,
# with no budget of its own outside.
set_input_delay -clock chip_core 0 [get_ports {rst_n ctl_rst_n}]

# SCAN
# Functional mode holds scan_en low. scan_out is timed on the token link's budget, which is tighter
# than that of shift and gives the same hold check.
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock chip_core -max 400 [get_ports scan_in*]
set_input_delay -clock chip_core -min 0 [get_ports scan_in*]
set_output_delay -clock chip_core -max 400 [get_ports scan_out*]
set_output_delay -clock chip_core -min 0 [get_ports scan_out*]

# LOADS
set_load 8 [get_ports -filter "direction == output" out_*]
set_load 4 [get_ports -filter "direction == output" {tok_* csr_* irq scan_*}]

# CHIP CONSTRAINTS OF THE BLOCK
read_sdc $views/mataro_hb_chip.sdc

# ARCS OF THE VIEW
# Each arc by the pin it ends at. Arcs from clk are named by their role, any other also by its start.
set role_names {setup setup hold hold {Reg Clk to Q} clock_to_output}
set arcs {}
foreach arcset [[get_lib_cells */mataro_hb] timing_arc_sets] {
  set role [$arcset role]
  set role [expr {[dict exists $role_names $role] ? [dict get $role_names $role] : [string map {" " _} $role]}]
  set from [get_name [$arcset from]]
  if {$from ne "clk"} {
    set role "$role@$from"
  }
  dict lappend arcs [get_name [$arcset to]] $role
}

# CHIP PATHS
# The worst path through each pin of the block: into it for an input, where the view's check ends
# the path, and on to the chip port for an output.
proc worst_path {pin direction min_max} {
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set paths [find_timing_paths $through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {- -}
  }
  set path [lindex $paths 0]
  list [format %.2f [expr {[$path slack] * 1e12}]] [format %.2f [expr {[$path target_clk_time] * 1e12}]]
}

proc check_slack {command} {
  with_output_to_variable text {report_check_types {*}$command -verbose -digits 2}
  if {[regexp -line {^\s*([-\d.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return -
}

set rows {}
foreach pin [get_pins $block/*] {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  set pin_arcs [expr {[dict exists $arcs $name] ? [join [lsort -unique [dict get $arcs $name]] ,] : "-"}]
  if {$name eq "clk"} {
    set setup [list [check_slack -min_period] -]
    set hold [list [check_slack -min_pulse_width] -]
  } else {
    set setup [worst_path $pin $direction max]
    set hold [worst_path $pin $direction min]
  }
  lappend rows [join [list $name $direction $pin_arcs {*}$setup {*}$hold] \t]
}

# TABLE
# For clk the two slack columns hold the minimum period and the pulse width checks.
set stream [open $table_path w]
puts $stream "# register_latency_ps $register_latency period_ps $period"
puts $stream [join {pin direction arcs setup_ps setup_edge_ps hold_ps hold_edge_ps} \t]
puts $stream [join $rows \n]
puts $stream "# end [llength $rows]"
close $stream
