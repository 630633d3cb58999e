# GRADE
# The core period is the one setting in which the speed grades differ. A grade's own functional
# constraints set it and read this file; read alone, this file gives the 1.125 GHz grade. The
# control clock's period and the reset bound follow from it.
if {![info exists core_period]} {
  set core_period 888.9
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONTROL CLOCK
# The divider's clock gate passes every other core pulse, so ctl_clk is
# defined on the gate output and rises on even core edges. The gate is found
# by its cell type inside the divider, because synthesis adds more gates of
# the same cell elsewhere.
set ctl_gate [get_cells -filter "ref_name =~ ICG*" u_clk_div*]
if {[llength $ctl_gate] != 1} {
  error "func.sdc: expected one clock gate in u_clk_div, found [llength $ctl_gate]"
}
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $ctl_gate -filter "direction == output"]
set_clock_uncertainty -setup 53 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# CLOCK TRANSITION
# The tree is built for 60 ps at every pin of the clock network, at the slow corner
set_max_transition -clock_path 60 [get_clocks {core_clk ctl_clk}]

# MODE
# Functional mode: scan shift is off, and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [get_ports -filter "direction == output" out_*]
set_load 4 [get_ports -filter "direction == output" {tok_* csr_* irq scan_*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so it carries twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set control [at_mean_arrival ctl_clk]

# Token link (west)
set_input_delay {*}$outside -max 400 [get_ports {tok_valid tok_data* ctl_phase}]
set_input_delay {*}$outside -min 0 [get_ports {tok_valid tok_data* ctl_phase}]
set_output_delay {*}$outside -max 400 [get_ports tok_ready]
set_output_delay {*}$outside -min 0 [get_ports tok_ready]

# Output stream (east)
set_input_delay {*}$outside -max 445 [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]
set_output_delay {*}$outside -max 445 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" out_*]

# AXI4-Lite and interrupt (south)
set_input_delay {*}$control -max 890 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$control -max 890 [get_ports -filter "direction == output" {csr_* irq}]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" {csr_* irq}]

# RESETS
# Both resets are asynchronous at the pins and feed only the first stage of a
# two-flop synchronizer. The wire to it is bounded to one core period, and it
# has no hold check because the synchronizer takes any arrival.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# SCAN PORTS
# The scan ports carry delays in functional mode only so that their paths
# exist to be cut. Their budget is that of shift mode.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The chains are stitched after global placement. Before that scan_in reaches
# no register and scan_out is tied low, and a cut would match no path.
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]} {
  # Functional mode samples no scan data
  set_false_path -from [get_ports scan_in*]
  # scan_out has no defined value in functional mode
  set_false_path -to [get_ports scan_out*]
}

# The setting ends with this file, so that a later read of it starts from the default again.
unset core_period
