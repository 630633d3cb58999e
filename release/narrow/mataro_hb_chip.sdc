# CONTROL PORTS
# csr_* and irq are launched and sampled inside the block on ctl_clk, which rises on every other edge
# of clk: the edge after one that samples ctl_phase high. The Liberty view gives their arcs against
# clk, so these paths get two clk cycles for setup and keep hold on the launching edge. The chip's
# AXI4-Lite clock must rise on the same edges of clk.
set mataro_hb_instances [get_cells -hierarchical -filter "ref_name == mataro_hb"]
set mataro_hb_control [get_pins -of_objects $mataro_hb_instances -filter "name =~ csr_* || name == irq"]

# Into the block, counted in cycles of the capturing clk
set_multicycle_path -setup 2 -end -to [get_pins $mataro_hb_control -filter "direction == input"]
set_multicycle_path -hold 1 -end -to [get_pins $mataro_hb_control -filter "direction == input"]

# Out of the block, counted in cycles of the launching clk
set_multicycle_path -setup 2 -start -through [get_pins $mataro_hb_control -filter "direction == output"]
set_multicycle_path -hold 1 -start -through [get_pins $mataro_hb_control -filter "direction == output"]
