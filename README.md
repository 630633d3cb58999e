# Mataro-HB

Mataro-HB is the history buffer and copy engine of one LZ decompression
engine. It takes literal and match tokens from the entropy decoder on its west
edge, keeps the last 64 KB of each stream in eight SECDED-protected
fakeram7_2048x39 SRAMs, carries out matches as 16-byte read beats with
correction and poison in flight, and sends the stream east as 128-bit
AXI4-Stream. A control slave on AXI4-Lite at half the core clock holds the
status, error counters, the first-poison offset and error injection. It is one
flat ASAP7 block at 1.125 GHz, laid out twice: the base, and a revision that
gives up a north strip to the neighbouring block.

<img src="doc/mataro_hb_layout.png" alt="Routed base layout" width="300">

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 222946d,
which rebuilt both revisions from the RTL and gave SIGNOFF PASS for each in
15 minutes (records in runs/signoff_1.rst and runs/signoff.csv), unless the
row says otherwise. Timing is with extracted parasitics, 5% OCV and the SRAM's
typical-only view derated by 10%, so every path that starts or ends at a
macro rests on an estimate.

| Target | Limit | Base | Revision | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | `signoff run` |
| Setup, core 1.125 GHz, SS | >= 0 | +55 ps | +72 ps | sign-off slack |
| Hold, FF (8 ps uncertainty) | >= 0 | +12.3 ps | +13.1 ps | sign-off slack |
| Setup, scan shift 100 MHz, SS | >= 0 | +5.41 ns | +5.41 ns | sign-off slack |
| Insertion delay, core / control, SS | <= 350 / 420 ps | 219 / 213 ps | 237 / 230 ps | checks/check_clock.py |
| Skew with SRAM pins, SS | <= 80 ps | 49.5 ps | 58.6 ps | checks/check_clock.py |
| Utilization, routed | 49.5% / 55% | 49.5% | 55.4% | checks/check_floorplan.py |
| Static IR drop per rail | <= 3% | 0.67% | 0.66% | sign-off ir |
| SLVT share of cells | <= 35% | 0.6% | 0.9% | checks/check_floorplan.py |
| DRC markers beyond a stock block | 0 | 0 | 0 | sign-off drc |
| Signal layers, power layers | M1-M7, M8-M9 | met | met | sign-off routing |
| Pins west, east, south; none north | as planned | met | same as base | checks/check_floorplan.py, `[frozen]` |
| Literal throughput | >= 7.9 B/cycle | 7.94 | (same netlist) | bench +test=workload |
| Copy throughput | >= 7.9 B/cycle | 7.97 | (same netlist) | bench +test=workload |
| Token latency | <= 7 cycles | 7 | (same netlist) | bench +test=latency |
| Coverage, lines / branches | >= 90% | 99.5% / 98.3% | | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | | sign-off mutants |
| Scan chains | 8, full scan | 8 chains of 510-511, all shift | same | checks/scan_shift.py |
| Cells | <= 50,000 (planned 25,000, doubled as a ceiling; doc/plan.rst, Size) | 22,095 synthesized, 27,254 placed | 27,623 placed | sign-off size, placement |
| Power, workload | estimate | 53.0 mW | 53.0 mW | sign-off power |

The block is a single level, so flat timing across a hierarchy has nothing
to judge here.

## Status

The design is signed off: both revisions pass the sign-off command, and the
project's own checks pass on both routed layouts (the floorplan and layout
check, the clock check, the scan shift simulation through all eight chains,
the SRAM model's pin check and the four-state run). The outline proposed for locking is
187.488 x 217.89 um for the base and 187.488 x 213.30 um for the revision
(runs/outline.rst). These items are still open, none of them a sign-off check:

- Literals alternating with matches read from SRAM run at half rate (row C1
  of the design review table). A trial fix is recorded in runs/c1_trial.rst
  and is not taken.
- Three mutants in the staging register survive; doc/design_review.rst and
  the bench notes give why no port shows them.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the reference model's tests, the SECDED decoder test, the
SRAM model's pin check, synthesis, the flow through global placement for both
revisions with the floorplan check, the equivalence proof of the placed
netlist and the early sign-off run on both placed layouts.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | synthesis at the mission clock into build/synth |
| `make layout` | both revisions to GDS in build/base and build/strip |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin file in build/handoff |
| `make signoff` | everything from a clean checkout, both sign-off runs and the own checks |
| `make bench`, `make sim`, `make xprop` | the testbench in Verilator and in the simulator, the four-state run |
| `make model` | the Murphi models (outside CI; needs the rumur package) |

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout and Python 3 with pytest, and the four tools listed
in tools/README.rst, which also says which tool runs each step. build/ may be
a link to a cache folder; nothing in it is committed.

## Documents

- doc/interface.rst: ports, registers and behaviour (the specification)
- doc/plan.rst: pipeline, memories, clocking, floorplan and budgets
- doc/design_review.rst: review findings and the tests that cover them
- doc/models.rst: the protocol and pipeline models
- doc/integration.rst: notes for chip integration
- runs/README.rst: the run table and the record of each run
