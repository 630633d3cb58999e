kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# 2.0 mW at 1.125 GHz, scaled to 1.25 GHz
fakeram7_2048x39 = 2.23

[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "ctl_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Port budgets keep their absolute values at 1.25 GHz, since the closed neighbours and the channel wire do not scale
[[timing.port]]
name = ["tok_*", "ctl_phase"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["csr_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_literal_bytes_per_cycle"
min = 7.9

[[goal]]
figure = "bench_copy_bytes_per_cycle"
min = 7.9

[[goal]]
figure = "bench_mixed_bytes_per_cycle"
min = 7.9

[[goal]]
figure = "bench_token_latency_cycles"
max = 7

# Base outline at RTL freeze: 187.488 x 223.560 um (49.5% utilization of the area that macros and halos leave free)
[[goal]]
figure = "die_area_um2"
max = 41914.9
