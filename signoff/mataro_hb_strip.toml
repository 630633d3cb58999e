include = "signoff/mataro_hb.limits.toml"
design = "design.json"
name = "mataro_hb_strip"

[files]
synth = "build/synth/mataro_hb.v"
def = "build/strip/final.def"
gds = "build/strip/final.gds"

# The revision keeps the base netlist and every pin. That it keeps every west, east and south pin
# of the base, and every pin of Release 1.2's pin files, is shown by checks/compare_pins.py
# (make check-pins).
[frozen]
start = "build/base/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
reason = "the revision keeps the base netlist and every pin of the west, east and south edges; only placement and routing are redone"

# The revision's own target, its outline of 187.488 x 218.430 um (runs/outline.rst)
[[goal]]
figure = "die_area_um2"
max = 40953.1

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
committed = "release/strip/mataro_hb.lef"
built = "build/handoff/strip/mataro_hb.lef"

[[rebuilt]]
committed = "release/strip/mataro_hb_*.lib"
built = "build/handoff/strip/mataro_hb_*.lib"

[[rebuilt]]
committed = "release/strip/mataro_hb_*.sdc"
built = "build/handoff/strip/mataro_hb_*.sdc"

[[rebuilt]]
committed = "release/strip/mataro_hb_pins.csv"
built = "build/handoff/strip/mataro_hb_pins.csv"

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/damage_pins.py moved build/handoff/strip"
command = "python3 checks/compare_pins.py build/handoff/base build/handoff/strip"
says = "moved on the west edge"
needs = ["build/handoff/base/mataro_hb.lef", "build/handoff/strip/mataro_hb.lef"]

[[fault]]
name = "buffers_placed_twice"
build = "python3 tests/faults/duplicate_buffers.py build/strip/final.def"
command = "python3 checks/check_floorplan.py --layout build/strip --base build/base --routed"
says = "FAIL utilization routed"
needs = ["build/strip/final.def"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/cut_scan_enable.py build/strip/final.v"
command = "python3 checks/scan_shift.py --netlist build/strip/final.v --out build/scan/strip --threads 4"
says = "cycles  FAIL"
needs = ["build/strip/final.v"]

[[fault]]
name = "late_macro_clock"
build = "python3 tests/faults/late_macro_clock.py build/strip/clock_fast.tsv"
command = "python3 checks/check_clock.py --dumps build/strip --sdc constraints/func.sdc constraints/shift.sdc"
says = "FAIL fast func core_clk macro lead"
needs = ["build/strip/clock_slow.tsv", "build/strip/clock_typical.tsv", "build/strip/clock_fast.tsv"]
