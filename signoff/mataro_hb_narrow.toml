# The 1.125 GHz block laid out again for a slot at most 100 um wide: the banks in two rows of four,
# north and south of the band, from its own netlist of record (the synthesis of Release 1.2's RTL).
# Its die-area goal is the outline that its floorplan derives at 49.5% utilization.
include = "signoff/mataro_hb_narrow.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mataro_hb.v"
def = "build/narrow/final.def"
gds = "build/narrow/final.gds"

[[goal]]
figure = "die_area_um2"
max = 42494.2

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
committed = "release/narrow/mataro_hb.lef"
built = "build/handoff/narrow/mataro_hb.lef"

[[rebuilt]]
committed = "release/narrow/mataro_hb_*.lib"
built = "build/handoff/narrow/mataro_hb_*.lib"

[[rebuilt]]
committed = "release/narrow/mataro_hb_*.sdc"
built = "build/handoff/narrow/mataro_hb_*.sdc"

[[rebuilt]]
committed = "release/narrow/mataro_hb_pins.csv"
built = "build/handoff/narrow/mataro_hb_pins.csv"

[[fault]]
name = "narrow_die_too_wide"
build = "python3 tests/faults/widen_die.py build/narrow/5_place.def 100.5"
command = "python3 checks/check_floorplan.py --layout build/narrow"
says = "FAIL die width"
needs = ["build/narrow/5_place.def"]

[[fault]]
name = "south_row_on_base_grid"
build = "python3 tests/faults/south_row_on_base_grid.py build/narrow/5_place.def"
command = "python3 checks/check_floorplan.py --layout build/narrow"
says = "FAIL macro pins"
needs = ["build/narrow/5_place.def"]

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/faults/swap_pin_order.py build/narrow/pins.csv W"
command = "python3 checks/compare_pins.py --order-only --pins release/base/mataro_hb_pins.csv build/narrow/pins.csv"
says = "are swapped on the west edge"
needs = ["build/narrow/pins.csv", "release/base/mataro_hb_pins.csv"]

[[fault]]
name = "data_pin_over_transition_limit"
build = "python3 tests/faults/raise_pin_slew.py build/narrow/slew_pins_slow.tsv 330"
command = "python3 checks/check_transitions.py build/narrow/slew_pins_slow.tsv"
says = "FAIL transitions"
needs = ["build/narrow/slew_pins_slow.tsv"]
