# The 1.25 GHz speed grade, revision outline (the north strip given up). Built from the grade's
# netlist of record as the base outline is; placement and routing are redone.
include = "signoff/mataro_hb_1250.limits.toml"
design = "design.json"
name = "mataro_hb_1250_strip"

[files]
synth = "build/grade_1250/synth/mataro_hb.v"
def = "build/grade_1250/strip/final.def"
gds = "build/grade_1250/strip/final.gds"

# The revision keeps the grade's base netlist and every pin. That it keeps every west, east and south
# pin of the base, and every pin of Release 1.2's pin files, is shown by checks/compare_pins.py
# (make GRADE=1250 check-pins).
[frozen]
start = "build/grade_1250/base/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
reason = "the revision keeps the base netlist and every pin of the west, east and south edges; only placement and routing are redone"

# The revision's own target, its outline of 187.488 x 218.430 um (runs/outline.rst)
[[goal]]
figure = "die_area_um2"
max = 40953.1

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
committed = "release/grade_1250/strip/mataro_hb.lef"
built = "build/grade_1250/handoff/strip/mataro_hb.lef"

[[rebuilt]]
committed = "release/grade_1250/strip/mataro_hb_*.lib"
built = "build/grade_1250/handoff/strip/mataro_hb_*.lib"

[[rebuilt]]
committed = "release/grade_1250/strip/mataro_hb_*.sdc"
built = "build/grade_1250/handoff/strip/mataro_hb_*.sdc"

[[rebuilt]]
committed = "release/grade_1250/strip/mataro_hb_pins.csv"
built = "build/grade_1250/handoff/strip/mataro_hb_pins.csv"

# The revision's routed utilization at the grade's ceiling
[[fault]]
name = "grade_buffers_placed_twice"
build = "python3 tests/faults/duplicate_buffers.py build/grade_1250/strip/final.def"
command = "python3 checks/check_floorplan.py --layout build/grade_1250/strip --base build/grade_1250/base --routed"
says = "FAIL utilization routed"
needs = ["build/grade_1250/strip/final.def"]
