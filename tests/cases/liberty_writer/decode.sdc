# CLOCK
create_clock -name clk -period 1600 [get_ports clk]

# PORTS
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [get_ports bvalid]

# The writer times every input other than the one it characterizes at the top of its slew axis,
# which adds about 1 ps here through the side inputs. They are held at 0 ps, as the block's own
# timing has them, so that the enable mux is the only difference.
set_assigned_transition 0 [delete_from_list [all_inputs] [get_ports clk]]
