include = "signoff/mataro_hb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mataro_hb.v"
def = "build/base/final.def"
gds = "build/base/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass through two-flop synchronizers in their own domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["tok_data[102]", "tok_data[103]"]
reason = "reserved bits of the token, ignored by the specification"

[[rebuilt]]
committed = "release/base/mataro_hb.lef"
built = "build/handoff/base/mataro_hb.lef"

[[rebuilt]]
committed = "release/base/mataro_hb_*.lib"
built = "build/handoff/base/mataro_hb_*.lib"

[[rebuilt]]
committed = "release/base/mataro_hb_*.sdc"
built = "build/handoff/base/mataro_hb_*.sdc"

[[rebuilt]]
committed = "release/base/mataro_hb_pins.csv"
built = "build/handoff/base/mataro_hb_pins.csv"

[[fault]]
name = "flipped_macro"
build = "sed -i '0,/ fakeram7_2048x39 + FIXED .* FN ;/s/ FN ;/ N ;/' build/base/5_place.def"
command = "python3 checks/check_floorplan.py --layout build/base"
says = "FAIL macros"
needs = ["build/base/5_place.def"]

[[fault]]
name = "late_clock_pin"
build = "python3 tests/faults/late_clock_pin.py build/base/clock_slow.tsv func core_clk"
command = "python3 checks/check_clock.py --dumps build/base --sdc constraints/func.sdc constraints/shift.sdc"
says = "FAIL slow func core_clk skew"
needs = ["build/base/clock_slow.tsv", "build/base/clock_typical.tsv", "build/base/clock_fast.tsv"]

[[fault]]
name = "slow_clock_edge"
build = "python3 tests/faults/slow_clock_edge.py build/base/clock_fast.tsv shift"
command = "python3 checks/check_clock.py --dumps build/base --sdc constraints/func.sdc constraints/shift.sdc"
says = "FAIL fast shift clock slew"
needs = ["build/base/clock_slow.tsv", "build/base/clock_typical.tsv", "build/base/clock_fast.tsv"]

[[fault]]
name = "irq_on_core_clock"
patch = "tests/faults/irq_on_core_clock.patch"
fails = "bench"

[[fault]]
name = "gate_enable_on_phase"
patch = "tests/faults/gate_enable_on_phase.patch"
fails = "bench"

[[fault]]
name = "status_without_reset"
patch = "tests/faults/status_without_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
name = "dropped_token_arc"
build = "python3 tests/faults/drop_view_arc.py build/handoff/base 'tok_data[17]'"
command = "python3 checks/chip_timing.py build/handoff/base --out build/chiptiming/fault"
says = "has no setup or hold arc in the view"
needs = ["build/handoff/base/mataro_hb.lef", "build/handoff/base/mataro_hb_chip.sdc", "build/handoff/base/mataro_hb_ss.lib", "build/handoff/base/mataro_hb_ff.lib"]

[[fault]]
name = "release_1_0_cell_area"
build = "python3 tests/faults/add_cell_area.py build/base/final.def 143"
command = "python3 checks/check_floorplan.py --layout build/base --routed"
says = "FAIL utilization routed"
needs = ["build/base/final.def"]

# On the TT view, since the SS view fails the check's setup on its own (a listed miss). The raise of
# 10 ps goes past the 8 ps allowed a pessimistic view.
[[fault]]
name = "control_hold_arc_raised"
build = "python3 tests/faults/raise_view_arc.py build/handoff/base/mataro_hb_tt.lib 'csr_awaddr[3]' 10"
command = "python3 checks/check_liberty.py --liberty build/handoff/base/mataro_hb_tt.lib --ports build/handoff/base/port_timing_tt.tsv"
says = "FAIL hold"
needs = ["build/handoff/base/mataro_hb_tt.lib", "build/handoff/base/port_timing_tt.tsv"]
