# The 1.25 GHz speed grade, base outline. The same RTL as mataro_hb, synthesized and laid out at a
# core period of 0.800 ns from the grade's own constraints and netlist of record. The grade carries
# no metal change: its synthesis already holds Release 1.2's function.
include = "signoff/mataro_hb_1250.limits.toml"
design = "design.json"

[files]
synth = "build/grade_1250/synth/mataro_hb.v"
def = "build/grade_1250/base/final.def"
gds = "build/grade_1250/base/final.gds"

# The bench's workload run at the grade's period: the plusarg comes ahead of the one that sign-off adds
# from design.json, which names the 1.125 GHz clock, and the bench takes the first.
[power]
workload = "test=workload +period_ns=0.8"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250/shift.sdc"]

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
committed = "release/grade_1250/base/mataro_hb.lef"
built = "build/grade_1250/handoff/base/mataro_hb.lef"

[[rebuilt]]
committed = "release/grade_1250/base/mataro_hb_*.lib"
built = "build/grade_1250/handoff/base/mataro_hb_*.lib"

[[rebuilt]]
committed = "release/grade_1250/base/mataro_hb_*.sdc"
built = "build/grade_1250/handoff/base/mataro_hb_*.sdc"

[[rebuilt]]
committed = "release/grade_1250/base/mataro_hb_pins.csv"
built = "build/grade_1250/handoff/base/mataro_hb_pins.csv"

# The grade's own SRAM clock lead band at the slow corner
[[fault]]
name = "macro_clock_out_of_grade_band"
build = "python3 tests/faults/late_macro_clock.py build/grade_1250/base/clock_slow.tsv"
command = "python3 checks/check_clock.py --dumps build/grade_1250/base --sdc constraints/grade_1250/func.sdc constraints/grade_1250/shift.sdc --lead-band slow:35:39 fast:10:20"
says = "FAIL slow func core_clk macro lead"
needs = ["build/grade_1250/base/clock_slow.tsv", "build/grade_1250/base/clock_typical.tsv", "build/grade_1250/base/clock_fast.tsv"]

# The chip is timed at the grade's period, read from the views' own constraints
[[fault]]
name = "grade_views_without_constraints"
build = "rm build/grade_1250/handoff/base/mataro_hb_func.sdc"
command = "python3 checks/chip_timing.py build/grade_1250/handoff/base --out build/grade_1250/chiptiming/fault"
says = "mataro_hb_func.sdc missing"
needs = ["build/grade_1250/handoff/base/mataro_hb.lef", "build/grade_1250/handoff/base/mataro_hb_chip.sdc", "build/grade_1250/handoff/base/mataro_hb_ss.lib", "build/grade_1250/handoff/base/mataro_hb_ff.lib", "build/grade_1250/handoff/base/mataro_hb_func.sdc"]
