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

Figures come from `signoff run` with `--record` on the final layouts of both
revisions, built at 8 threads from the RTL, constraints and flow of commit
4e0d565, which are unchanged at 90c5c0f. Commit 6e93801 records the figures
in runs/signoff.csv, and runs/signoff_2.rst describes the runs. A row that
names another source says so. Timing is with extracted parasitics, 5% OCV and the SRAM's
typical-only view derated by 10%, so every path that starts or ends at a
macro rests on an estimate.

| Target | Limit | Base | Revision | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | `signoff run` |
| Setup, core 1.125 GHz, SS | >= 0 | +42.7 ps | +54.1 ps | sign-off slack |
| Hold, FF (8 ps uncertainty) | >= 0 | +8.8 ps | +3.7 ps | sign-off slack |
| Setup, scan shift 100 MHz, SS | >= 0 | +5.42 ns | +5.38 ns | sign-off slack |
| Insertion delay, core / control, SS | <= 350 / 420 ps | 224.6 / 220.6 ps | 236.2 / 234.9 ps | checks/check_clock.py |
| Skew with SRAM pins, SS | <= 80 ps | 51.4 ps | 64.0 ps | checks/check_clock.py |
| Utilization, routed | 49.5% / 55% | 49.2% | 54.7% | checks/check_floorplan.py, within one point |
| Die area (outline goal) | <= 41,914.9 / 40,953.1 um2 | 41,914.8 um2 | 40,953.0 um2 | sign-off goals |
| Static IR drop per rail | <= 3% | 0.65% | 0.69% | sign-off ir, with each macro at its own Liberty power plus the locked 2.0 mW |
| SLVT share of cells | <= 35% | 3.4% | 3.9% | checks/check_floorplan.py |
| DRC markers beyond a stock block | 0 | 0 | 0 | sign-off drc |
| LVS (traced, no device deck in the kit) | pass | pass | pass | sign-off lvs |
| Signal layers, power layers | M1-M7, M8-M9 | met | met | sign-off routing |
| Pins west, east, south; none north | as planned | met | same as base, 0 of 397 differ | checks/compare_pins.py, `[frozen]` |
| Literal throughput | >= 7.9 B/cycle | 8.00 | 8.00 | bench +test=workload |
| Copy throughput | >= 7.9 B/cycle | 7.98 | 7.98 | bench +test=workload |
| Mixed literals and matches | >= 7.9 B/cycle | 8.00 | 8.00 | bench +test=workload |
| Token latency | <= 7 cycles | 7 (literal 6, near copy 7, copy from SRAM 7) | (same netlist) | bench +test=latency |
| Coverage, lines / branches | >= 90% | 100% / 98.7% | 100% / 98.7% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | 100% (30 of 30) / 95% (19 of 20) | sign-off mutants |
| Scan chains | 8, full scan | 8 chains of 578, all shift | same | checks/scan_shift.py |
| Cells | <= 50,000 (planned 25,000, doubled as a ceiling; doc/plan.rst, Size) | 25,892 synthesized, 30,062 placed | 30,143 placed | synthesis, sign-off size, placement |
| Power, workload | estimate | 54.3 mW | 54.3 mW | sign-off power, macros as for the IR drop |

Sign-off counts 25,884 cells in the synthesized netlist, where synthesis
reports 25,892. The power and the IR drop rest on a sum: sign-off adds the
locked 2.0 mW to each macro's own Liberty power, which the typical view
charges on every clock edge, so the eight macros count 41.7 mW of the
total. The block is a single level, so flat timing across a hierarchy has
nothing to judge here.

## Status

Both revisions are signed off: each gives SIGNOFF PASS on its final
layout, and the project's own checks pass on both (the floorplan and layout
check, the clock check at every corner, the scan shift simulation through all
eight chains, the pin comparison, the Liberty check of the timing views, the
SRAM model's pin check and the four-state run). The outline proposed for
locking is 187.488 x 223.56 um for the base and 187.488 x 218.43 um for the
revision (runs/outline.rst). Its die areas stand as goals in the sign-off
configurations and are not yet in the locked limits.

A clean checkout of commit 55d18d7 then ran `make signoff` in 26 minutes:
synthesis, both layouts, every own check and both sign-off runs, which gave
SIGNOFF PASS for each with the figures recorded above (the record check
compares them within 2%). Its base DEF and GDS are equal byte for byte to
the ones of record (runs/base_rebuild.rst). `signoff run --release` on the
build of record also gave SIGNOFF PASS for both revisions.

These items are still open, none of them a failing sign-off check:

- Mutant 99 in the staging register (the send choice stops after the third
  word) survives. The bench cannot reach the case, and the proof that the
  block never reaches it stays undecided (doc/design_review.rst, Listed
  misses).
- Launch-off-shift is not covered for the control clock divider. Patterns
  must launch off capture, since a launch off the last shift edge with the
  divider's enable register at 1 would clock `ctl_clk` on two consecutive
  core edges.
- The Liberty views' hold on the `csr_` inputs reads up to 9.3 ps above the
  block's own timing (base, SS), for a cause that was not found. The Liberty
  check allows 12 ps on those inputs, where it allows 8 ps elsewhere.
- The revision's worst hold slack is +3.7 ps at FF, into an SRAM address pin,
  where the flow's own extraction reads +20.1 ps.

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

Required tools: the `signoff` command, which is the project's sign-off
and without which nothing is signed off (only SIGNOFF PASS counts), OpenROAD,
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
