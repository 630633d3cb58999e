# Mataro-HB

Mataro-HB is the history buffer and copy engine of one LZ decompression
engine. It takes literal and match tokens from the entropy decoder on its west
edge, keeps the last 64 KB of each stream in eight SECDED-protected
fakeram7_2048x39 SRAMs, carries out matches as 16-byte read beats with
correction and poison in flight, and sends the stream east as 128-bit
AXI4-Stream. A control slave on AXI4-Lite at half the core clock holds the
status, error counters, the first-poison offset and error injection. It is one
flat ASAP7 block in two speed grades of the same RTL: 1.125 GHz and 1.25 GHz
(10 GB/s at 8 bytes a cycle). Each grade is laid out twice: the base, and a
revision that gives up a north strip to the neighbouring block. A narrow
derivative of the 1.125 GHz block, `mataro_hb_narrow`, fits a slot at most
100 um wide: the banks in two rows of four north and south of the logic, on a
die of 95.85 x 443.34 um. Release 1.7 lays the four layouts of the two
grades out again with a guard on their data-pin transitions.

The design is not signed off. `make signoff` fails on one of the project's
own checks: the Liberty check finds the 1.125 GHz base's SS timing view 10.22
ps pessimistic on the setup of `csr_awaddr[6]`, where 8 ps is allowed. The
cause lies in the view writer (Mataro-HB design review, section Listed
misses), and the miss stands in the open-item list, tb/pending, under
`check-liberty`. Every other own check passes, and the sign-off command
gives SIGNOFF PASS on all five configurations.

<img src="doc/mataro_hb_layout.png" alt="Routed base layout of Release 1.7 (1.125 GHz grade)" width="300">

The picture is the routed base of Release 1.7, the 1.125 GHz grade.

## Targets and results

Figures come from the release run of Release 1.7: the layouts, every own
check of `make signoff` and `signoff run --release` of all five
configurations, from a clean checkout of the release commit with an empty
build folder, at the flow's pinned 8 threads (run record Release 1.7). A
second such run, of commit 647f2d6 with the miss in the open-item list, gave
the same layouts, figures and verdicts (the same record). The derivative's
targets are the specification's, with its own derived outline as its
die-area goal and a die at most 100 um wide. The 1.25 GHz grade's targets
are the specification's with the clock changed: core clock 1.25 GHz (0.800
ns), control clock 625 MHz, the maximum delay 0.800 ns and 2.23 mW for each
active macro in the IR drop (the grade's limits, `mataro_hb_1250`); every
other limit, the port budgets included, is the specification's.
runs/signoff.csv holds the recorded sign-off figures. Timing is with
extracted parasitics, 5% OCV and the SRAM's typical-only view derated by
10%, so every path that starts or ends at a macro rests on an estimate.

| Target | Limit | 1.125 GHz base | 1.125 GHz revision | 1.25 GHz base | 1.25 GHz revision | Narrow (1.125 GHz) | Measured by |
|---|---|---|---|---|---|---|---|
| Signed off: SIGNOFF PASS and every own check | `make signoff` exits 0 | **not signed off**: the Liberty check fails on this layout's SS view | **not signed off** (`make signoff` fails on the 1.125 GHz base's view) | **not signed off** (as for the 1.125 GHz revision) | **not signed off** (as for the 1.125 GHz revision) | **not signed off** (as for the 1.125 GHz revision) | `make signoff` |
| Sign-off command's verdict | SIGNOFF PASS | PASS with `--release` | PASS with `--release` | PASS with `--release` | PASS with `--release` | PASS with `--release` | `signoff run` |
| Core clock | 1.125 GHz (0.8889 ns); 1.25 GHz (0.800 ns) for the faster grade | 1.125 GHz | 1.125 GHz | 1.25 GHz | 1.25 GHz | 1.125 GHz | the grade's constraints |
| Setup, core clock, SS | >= 0 (plan: 15 ps margin; 1.25 GHz recovery: 20 ps) | +53.6 ps | +42.0 ps | +20.4 ps | +20.4 ps | +61.8 ps | sign-off slack |
| Hold, FF, both modes (8 ps uncertainty) | >= 0 (plan: 10 ps margin) | +10.6 ps | +10.6 ps | +10.5 ps | +10.5 ps | +10.6 ps | sign-off slack |
| Setup, scan shift 100 MHz, SS, `scan_en` timed | >= 0 | +5.40 ns | +5.38 ns | +5.37 ns | +5.36 ns | +5.40 ns | sign-off slack |
| Insertion delay, core / control, SS | <= 350 / 420 ps | 248.3 / 242.4 ps | 243.7 / 237.1 ps | 252.2 / 246.7 ps | 265.8 / 255.9 ps | 343.9 / 335.3 ps | checks/check_clock.py |
| Skew with SRAM pins, SS | <= 80 ps | 47.8 ps | 52.1 ps | 50.5 ps | 49.0 ps | 75.1 ps | checks/check_clock.py |
| SRAM clock lead, SS / FF | 1.125 GHz: >= 10 ps at FF; 1.25 GHz: 35 to 39 ps at SS, 10 to 20 ps at FF | 36.9 / 16.2 ps | 33.9 / 12.7 ps | 39.0 / 17.4 ps | 35.9 / 16.5 ps | 60.2 / 18.6 ps | checks/check_clock.py |
| Clock transition, every pin of the tree, SS | <= 60 ps | 53.2 ps | 57.9 ps | 51.2 ps | 53.6 ps | 58.5 ps | checks/check_clock.py, every corner and mode |
| Data-pin transition, SS (in the cells' 10 to 90% measure) | <= 320 ps (the kit gives SIMPLE outputs 4000 ps and macro inputs none) | 287.2 ps (a macro input) | 288.0 ps (a macro input) | 289.3 ps (a macro input) | 290.0 ps (a macro input) | 248.7 ps (a macro input) | checks/check_transitions.py (`make check-transitions`) |
| Utilization, routed | <= 49.5% / 55% | 48.3% | 53.8% | 48.2% | 53.7% | 48.6% | checks/check_floorplan.py |
| Die area (locked outline; revision's own goal) | <= 41,914.9 / 40,953.1 um2 | 41,914.8 um2 | 40,953.0 um2 | 41,914.8 um2 | 40,953.0 um2 | 42,494.1 um2 (own goal 42,494.2), 95.85 um wide (<= 100) | sign-off goals |
| Static IR drop per rail | <= 3% | 0.67% | 0.71% | 0.74% | 0.79% | 1.14% | sign-off ir, each macro at its Liberty power plus the locked 2.0 / 2.23 mW |
| SLVT share of cells | <= 35% (1.25 GHz recovery: <= 16.4%) | 2.4% | 3.3% | 2.4% | 2.5% | 2.3% | checks/check_floorplan.py |
| Standard-cell leakage, TT | below Release 1.3 (1.25 GHz: 0.120 / 0.081 mW) | 0.039 mW | 0.040 mW | 0.027 mW | 0.027 mW | 0.038 mW | `make vt-census` |
| Standard-cell leakage, SS 100 C | below Release 1.3 (1.25 GHz: 0.846 / 0.612 mW) | 0.355 mW | 0.363 mW | 0.246 mW | 0.249 mW | 0.353 mW | `make vt-census` |
| DRC markers beyond a stock block | 0 | 0 | 0 | 0 | 0 | 0 | sign-off drc |
| LVS (traced, no device deck in the kit) | pass | pass | pass | pass | pass | pass | sign-off lvs |
| Signal layers, power layers | M1-M7, M8-M9 | met | met | met | met | met | sign-off routing |
| Pins west, east, south; none north | as planned | 0 of 397 differ from Release 1.5 | 0 of 397 differ | 0 of 397 differ | 0 of 397 differ | base's order on every edge; 0 of 397 differ from Release 1.5 | checks/compare_pins.py, `[frozen]` |
| Metal-only change | none in this release | none: a new layout of the synthesis of the current RTL | none | none | none | none | the netlist of record |
| Leakage recovery of the 1.25 GHz grade | against the layout before it, cell masters alone changed, each to a slower flavour | none | none | 14,686 cells swapped, nothing else changed | 14,622 swapped, nothing else changed | none | checks/def_masters.py (`make GRADE=1250 check-recovery`) |
| Timing views at the chip, SS and FF | no negative slack, every port timed | met | met | met | met | met | checks/chip_timing.py |
| Timing views against the block | within 1 ps optimistic, 8 ps pessimistic | **fails at SS** (setup on csr_awaddr up to +10.2 ps; a fault of the view writer; open in tb/pending) | met | met | met | met | checks/check_liberty.py |
| Literal throughput | >= 7.9 B/cycle | 8.00 | 8.00 | 8.00 (10.0 GB/s) | 8.00 | 8.00 | bench +test=workload |
| Copy throughput | >= 7.9 B/cycle | 7.98 | 7.98 | 7.98 | 7.98 | 7.98 | bench +test=workload |
| Mixed literals and matches | >= 7.9 B/cycle | 8.00 | 8.00 | 8.00 | 8.00 | 8.00 | bench +test=workload |
| Token latency | <= 7 cycles | 7 (literal 6, near copy 7, copy from SRAM 7) | (same netlist) | 7 (same RTL) | (same netlist) | 7 (same RTL) | bench +test=latency |
| Coverage, lines / branches | >= 90% | 100% / 100% | same | same | same | same | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | same | same | same | same | sign-off mutants |
| Scan chains | 8, full scan | 8 chains of 581 and 582, all shift | same | same | same | same | checks/scan_shift.py |
| Cells | <= 50,000 (planned 25,000, doubled as a ceiling; Mataro-HB plan, section Size) | 25,728 in synthesis, 29,408 placed with 297 spare | 29,781 placed | 25,367 in synthesis, 29,050 placed with 297 spare | 29,402 placed | 25,728 in synthesis, 29,759 placed with 297 spare | synthesis, sign-off size, placement |
| Power, workload (leakage) | estimate | 54.3 mW (1.07 mW) | 54.1 mW (1.07 mW) | 59.9 mW (1.06 mW) | 60.0 mW (1.06 mW) | 54.3 mW (1.07 mW) | sign-off power, macros as for the IR drop |

The synthesis counts are sign-off's count of each grade's synthesis of the
current RTL, its reference for equivalence, without the eight macros that
the synthesis report counts; every layout is built from the
grade's netlist of record of that RTL. The power and the IR drop rest on a
sum: sign-off adds the locked figure (2.0 mW at 1.125 GHz, 2.23 mW at 1.25
GHz) to each macro's own Liberty power, which the typical view charges on
every clock edge. The block is a single level, so flat timing across a
hierarchy has nothing to judge here.

## Release 1.7

Release 1.7 is commit f0de638. It lays the four layouts of the two grades
out again with a guard on their data-pin transitions, so that the project's
transition check passes on every layout. The RTL, the netlists of record, outlines, rows,
macros and pins are those of Release 1.6, and the derivative's final DEF is
Release 1.6's byte for byte. The figures above are those of its release run
(run record Release 1.7). What this release closed:

- Data-pin transitions. A guard stage on the extracted routed layout, ahead
  of the hold round, holds every data pin to 290 ps at SS by the flow's
  reading and each macro data input to 217.5 ps in the macro's own 20 to
  80% measure. The ECO stage keeps both guards, and the leakage recovery
  reads a macro input in the cells' measure. The stage put 5, 8, 7 and 22
  buffers on the four grade layouts. `make check-transitions` passes on all
  five layouts, worst 287.2 to 290.0 ps on the grades and 248.7 ps on the
  derivative against 320 ps, where it failed on the four grade layouts of
  Release 1.6 at 356.8 to 423.7 ps (run record Data-pin guard on the
  extracted layouts).

These items stay open:

- The Liberty check of the 1.125 GHz base's SS view, so the design is not
  signed off (first section above). The other 14 views pass, and the
  chip-level timing of every view passes.
- The derivative's clock keeps 6.1 ps to the insertion cap and 4.9 ps to the
  skew limit at SS, as in Release 1.6.
- The items that Releases 1.6 and earlier left open stay open, but for the
  transition check, which now passes.

## Release 1.6

Release 1.6 is commit 18e05d2; the two commits after it change CI's script
alone (run record Release 1.6). It mends two faults and lays every configuration out again from netlists of record
of the changed RTL: the 1.125 GHz grade and the 1.25 GHz grade in both
revisions, and the narrow derivative. Outlines, rows, macro places and every
pin are those of Release 1.5. Its figures are those of its release run
(run record Release 1.6), and the layouts' closure is in the run record
Layouts of Release 1.6. What this release closed:

- POISON against a core reset. A poisoned beat that lands in the staging
  register at the edge before a core reset reaches the core's registers now
  raises its POISON event, with its offset and `irq` (Mataro-HB interface,
  sections Resets and First-poison offset). The staging register's poison
  event and offset are outside the core reset, and the event transfer takes
  the POISON pulse at the reset's first and second edges. PROTO, CORR and
  UNCORR come from one register before the transfer and were already kept.
  The bench's `resets` run now sets a poisoned literal and a poisoned match
  from SRAM against a core reset at the landing edge, one edge after and
  two edges after, on both read-slot parities, and checks STATUS,
  FP_OFFSET and `irq`; on the RTL before the mend it failed (STATUS 0010
  where 0011 was due). Design review row S3 names the test.
- `scan_en` timed. The shift constraints no longer hold `scan_en` by case
  analysis, so sign-off's shift mode times the scan-enable tree into every
  scan flop and clock-gate test enable at SS and FF, and the layout's hold
  rounds see it; the functional mode still holds it low (Mataro-HB
  integration notes, section Scan).
- New layouts, no metal change. The netlists of record are the synthesis of
  the changed RTL (25,736 cells at 1.125 GHz, 25,375 at 1.25 GHz). The
  1.125 GHz grade is laid out again from its own, so it carries no metal
  change; the derivative keeps Release 1.5's outline (its band fixed at 382
  rows). The metal change's scripts (`flow/metal_edits.py`,
  `flow/metal_apply.tcl`, `flow/metal_paths.tcl`, `flow/metal_taps.py`,
  `flow/10_edit.tcl`, `flow/10_metal.tcl`) and the checksums of Releases
  1.2, 1.3 and 1.4 (`release/*.sha256`) stay in the tree, outside the build
  and CI; their make targets (`metal-taps`, `metal-paths`,
  `check-release-1-2` to `check-release-1-4`) and sign-off's metal faults
  run at commit bc351d8, the release commit of Release 1.5.
- Three changes of the flow that the new layouts needed. A scan input over
  20 um from a driver that also feeds logic gets a buffer of its own (the
  1.25 GHz revision had stopped at global route, -31.4 ps). The 1.25 GHz
  grade's placement gives the clock gates' clock pins their 100 ps lead
  after the tree (that revision then reached global route at +3.1 ps). The
  ECO stage repairs the paths from and to the budgeted ports until they keep
  35 ps beyond their budgets, which the chip's reading of the views takes
  (the 1.25 GHz base's views had failed at the chip by 0.84 ps). The 1.25
  GHz revision's SRAM branches take a slower middle buffer and an aim of 39
  ps, so that the lead stays in the grade's band.

These items stay open or were found:

- The Liberty check fails on the 1.125 GHz base's SS view: the written setup
  of the AXI4-Lite write-address inputs lies up to 10.2 ps above the block's
  own (`csr_awaddr[6]`), over the 8 ps allowed a pessimistic view, the view
  writer's fault found on the 1.25 GHz base in Release 1.3. The other 14
  views pass, and the chip-level timing of every view passes. Sign-off's
  planted fault of a raised view arc on that base moves to its TT view.
- The transition check fails on the four layouts of the two grades (macro
  data inputs 356.8 to 423.7 ps in the cells' measure, and on the 1.25 GHz
  revision three XOR and XNOR outputs up to 346.5 ps, which sign-off passes
  since the kit limits them to 4000 ps). The derivative's guard of 290 ps,
  which passes it, was not applied to them in this release.
- The derivative's clock keeps 6.1 ps to the insertion cap and 4.9 ps to the
  skew limit at SS (Release 1.5: 9.5 and 12.2 ps).
- The items that Releases 1.5 and earlier left open stay open, but for the
  Liberty views of the 1.25 GHz base and of the derivative, which now pass.

## Release 1.5

Release 1.5 is commit bc351d8. It adds the narrow derivative of the
1.125 GHz block, `mataro_hb_narrow`, and changes no released layout: the
RTL, the bench, the netlists of record and the layouts and views of
Releases 1.2 and 1.4 are as they were, and `make signoff` compares
Release 1.2's files, the recovery's input and Release 1.4's final DEF and
GDS with their records. The figures above are those of its release run
(run record Release 1.5): 113 min 18 s, the five configurations SIGNOFF
PASS, also with `--release`, exit status 2 from the listed misses alone.
What this release closed:

- Release 1.4's layouts kept. `make check-release-1-4` compares Release
  1.4's final DEF and GDS of the 1.25 GHz grade with
  `release/release_1_4.sha256` in `make signoff`; it landed before any
  change of this release and was seen to fail on a GDS with one byte
  added.
- The derivative. Its own netlist of record (`netlist/mataro_hb_narrow.v`,
  the 1.125 GHz synthesis of Release 1.2's RTL, 26,371 cells), the eight
  banks upright in two rows of four, the south row mirrored and 0.032 um
  past the base's grid so that all 736 macro pins sit on M4 tracks, a band
  of 382 rows derived at 49.5%, the base's pins in the base's order on every
  edge with `clk` under the west channel column, a clock trunk up that
  column's south channel to a root and two row feeds at the band's middle,
  and the base's power grid (Mataro-HB plan, section The narrow
  derivative). SIGNOFF PASS; setup +54.9 ps at SS, hold +10.4 ps at FF,
  insertion 340.5 ps, skew 67.8 ps, SRAM lead 16.1 ps at FF, 2.0% SLVT,
  routed utilization 49.1%, static drop 1.15%. Views in `release/narrow`
  (run records Floorplan and clock tree of the narrow derivative, at
  placement, and Clock tree of the narrow derivative, routed).
- Transitions read by the flow and by sign-off. The flow's reading holds:
  on the same layout the two agree within 0.6 ps, and sign-off names the
  pin nearest its own limit, not the worst transition. The derivative's
  repair holds every data pin to 290 ps by the flow's reading, and a
  transition check of the project's own holds every data pin to 320 ps
  (run record Transitions read by the flow and by sign-off).
- The scan restitch along the clock tree no longer walks through a
  functional inverter between the last flop and the scan-out port, which
  had changed the derivative's function at one register bit before
  equivalence found it.

These items stay open or were found:

- The transition check fails on every released layout: macro data inputs
  up to 330.9 to 398.8 ps in the cells' measure, and on the 1.25 GHz
  layouts two XNOR outputs at 326.0 and 324.6 ps, which sign-off passes
  because the kit limits them to 4000 ps. The released layouts stay as
  released (Mataro-HB design review, section Listed misses).
- The Liberty check fails on the derivative's SS and TT views, at the
  AXI4-Lite write-address inputs where the 1.25 GHz base fails (up to
  15.4 ps over the block, the view writer's fault); the chip-level timing
  of the views passes.
- The derivative's clock keeps 9.5 ps to the insertion cap and 12.2 ps to
  the skew limit at SS. The router lays the channels' clock wires at the
  default width despite their rule of double width, and no setting for
  that was tried.
- The items that Releases 1.4 and earlier left open stay open.

## Release 1.4

Release 1.4 is commit 6694661. It recovers the leakage of the
1.25 GHz grade and changes nothing else: the RTL, bench, netlists of
record, outline, rows, macros, pins and the 1.125 GHz grade (Release 1.2)
are those of Release 1.3. The figures above are those of its release run
(run record Release 1.4). What this release closed:

- Where the SLVT cells sat. In Release 1.3 the base held 9,934 SLVT cells
  against the revision's 4,908 on the same netlist, 7,610 of them on paths
  with 60 ps or more of setup at SS: the setup repairs never gave a swap
  back, and the base's global-route round kept 4,559 swaps where the
  revision's found nothing to swap (run record Where the 1.25 GHz grade's
  SLVT cells sit).
- Leakage recovery. A last stage of the grade's flow (`9_recover`) swaps
  cells of Release 1.3's routed layout to the same cell in a slower flavour,
  SLVT to LVT and then LVT to RVT, where every path through them keeps 20
  ps of setup at SS, every hold end keeps the 10.5 ps aim at FF in each mode
  timed alone, and transitions stay under 290 ps; paths from and to the
  budgeted ports keep 50 ps, since the chip's timing of the views reads
  them up to 27 ps below the block's own. Clock-tree and spare
  cells keep their masters. SLVT falls from 33.6% to 10.6% (base) and from
  16.4% to 6.6% (revision), and the standard cells' leakage at TT from
  0.120 to 0.051 mW and from 0.081 to 0.041 mW (at SS 100 C 0.846 to 0.397
  and 0.612 to 0.339 mW). Setup at SS is +20.4 and +20.6 ps, hold at FF
  +10.6 and +10.5 ps (run record Leakage recovery of the 1.25 GHz grade).
- Nothing but masters changed. `make GRADE=1250 check-recovery` compares
  Release 1.3's final DEF, which main still builds with its record's
  checksums (`make check-release-1-3`), with the released one: cell masters
  alone changed, each to a slower flavour; the comparison fails on a copy
  with one cell moved. The input ports' hold stages run after the
  recovery as checks and found nothing to pad.
- The flow's path classes and final report read the extracted parasitics
  before the constraints, as sign-off does, so the port budgets count
  from the same mean clock arrival; the final report had read the
  recovered base's token inputs 2.6 ps worse than sign-off. Paths into
  clock gates' enables are a class of their own, and the plan names them
  as what limits a faster grade.
- The release run is one whole `make -j2 signoff` from a clean checkout of
  6694661 with an empty build folder: 84 min 52 s, all four configurations
  SIGNOFF PASS, exit status 2 from the listed Liberty miss alone, then
  `--record` and `--release` of the four (run record Release 1.4). A first
  whole run, of 654c3d5, found the revision's chip-level timing failing
  after the recovery (control inputs -6.46 ps at SS); the recovery now keeps
  50 ps on the port paths, and the run was made again.

These items stay open or were found:

- The Liberty check still fails on the recovered base's SS and TT views
  (the setup of the AXI4-Lite write inputs up to 15.5 ps above the
  block's own, over the 8 ps allowed a pessimistic view); the revision's
  six views now pass. The cause was found in the view writer: on the
  control registers' enable muxes its delay for the strobe input follows
  the slow edge of the mux's hold-term input, where the timer uses the
  strobe's own edge. No correct input removes it, so the check was not
  changed and `make signoff` ends with it failing; `make
  liberty-writer-case` shows it in 12 cells (run record Setup of the 1.25
  GHz grade's views at the AXI4-Lite inputs). The views are pessimistic
  only, and the chip-level timing of the views passes.
- The items that Releases 1.3, 1.2, 1.1 and 1.0 left open stay open, but
  for the base's SLVT share near the cap, which this release closed.

## Release 1.3

Release 1.3 is commit 46a1f89 (the release commit 725d605 with the fix
that its release run called for). It adds a second speed grade of the same
design: the 1.25 GHz grade (10 GB/s at 8 bytes a cycle), in both revisions,
as the configurations `mataro_hb_1250` and `mataro_hb_1250_strip` beside
Release 1.2's `mataro_hb` and `mataro_hb_strip`. Release 1.2 stays the
1.125 GHz grade, unchanged, and its base-layer and final DEF and GDS rebuild
from main with the checksums of its record. The figures above are those of
the release run (run record Release 1.3); the closure is recorded in the
run record The 1.25 GHz grade. What this release closed:

- Two grades, one RTL. `make GRADE=1250` builds the grade from its own
  constraints (`constraints/grade_1250`, which set the core period to 800 ps
  and read the shared functional constraints; the period is one setting,
  888.9 ps by default), synthesis (`build/grade_1250/synth`), netlist of
  record (`netlist/mataro_hb_1250.v`), layouts and views
  (`release/grade_1250`). `make signoff` builds and signs off both grades and
  compares Release 1.2's rebuilt base-layer and final DEF and GDS with its
  record (`make check-release-1-2`).
- Correlation. The flow's final report now times one corner a session and
  reads the base's hold at FF as +10.6 ps, as sign-off does, where it read
  +8.2 ps on Release 1.2 (run record Flow against sign-off).
- Area first. The grade's synthesis is 3,835 um2 (Release 1.2's netlist of
  record 3,797 um2); at the new period the flow of Release 1.2 met timing
  but put the revision at 55.02%, over its ceiling. Each setup repair of the
  grade now swaps Vt first and then mends the failing paths alone: 48.6%
  and 54.4% routed, with SLVT on 33.6% and 16.4% of cells (2.3% and 2.7% in
  Release 1.2) and leakage at TT 8% and 4% above Release 1.2.
- Closure. Every path class closed with the Vt swaps; the SRAM clock lead is
  kept at its built value, in the grade's band (the revision's SRAM branches
  trimmed finer), and two last stages pad the input ports' hold, each mode
  timed alone as sign-off times it. No placement region, sizing or RTL
  change was needed, so Release 1.2's RTL, bench and netlists are untouched.
- The band of the floorplan is fixed at its 190 rows, since the grade's
  netlist would have sized it at 191 and moved the outline and pins.
- The clock check reads a grade's constraints through the files that they
  source; it had skipped the 60 ps clock-path limit on the grade as unset.
- The rule for the next metal change, after Release 1.2's cost the
  revision 34 ps: a new load on a net with little margin goes through a
  spare buffer or taps a less critical copy, and `make metal-taps` reports
  each tapped net's slack at SS before and after (Mataro-HB plan, section
  Metal changes).

These items stay open or were found:

- The Liberty check fails on three of the grade's six views: the written
  setup of the AXI4-Lite write-address inputs reads up to 15.9 ps above the
  block's own (base at SS; base at TT 10.5, revision at SS 8.0 ps), over the
  8 ps allowed a pessimistic view. The cause lies in the view writer's
  delay on the extracted wires of that decode and was not found; the check
  was not changed, so `make signoff` ends with it failing, and the views are
  pessimistic only (run record Setup of the 1.25 GHz grade's views at the
  AXI4-Lite inputs). The chip-level timing of the views passes.
- The grade's base has 33.6% SLVT cells, near the 35% cap; a later change
  that needs more speed there has little Vt left.
- The hold round times both modes in one session and picks other
  reference registers for the port budgets than sign-off. The grade's last
  two stages cover the input ports; Release 1.2's layouts are not changed
  and read +10.6 ps.
- The items that Releases 1.2, 1.1 and 1.0 left open stay open.

## Release 1.2

Release 1.2 is commit 4e27d3f. It puts spare cells into the base layers of
both revisions and then changes the function in metal and vias alone, as a
change after the base layers of the chip are made would be. `make signoff`
from a clean checkout of that commit passed in 25 minutes (with `make -j2
layout` first), both revisions give SIGNOFF PASS, also with `signoff run
--release`, and `signoff lock` passes (run record Release 1.2). What this
release closed:

- Base layers (commit 0976191). 297 spare cells in 27 clusters (about 1% of
  the placed cells, 33.5 um2) on a grid over the band and beside the
  control slave and the units most often changed; spare flops on the scan
  chains and the core clock. The layouts are built from the committed
  netlist of record of the Release 1.1 RTL (`netlist/mataro_hb.v`), so the
  outline, rows, macros and every pin stay. Both revisions gave SIGNOFF PASS
  there, also with `--release` (run record Base layers with spare cells).
  Utilization 48.6% and 54.2%.
- The change. INJ_CTRL, INJ_DATA and INJ_CHECK ignore writes, and ARM reads
  1, until the SRAM has stored the injected word, and ID reads 0x4842_0002
  (Mataro-HB interface, section Error injection). Specification, model and
  the bench's `injection` run came first (commit ced22a0), then the RTL
  (a2945d9).
- The metal change. `flow/metal_edits.py` derives each revision's edits
  from its own routed netlist: 55 pin edits and 14 spare gates in each. Each
  edited netlist is proved equal to the changed RTL before routing. The
  layout tool then applies the same edits to the base-layer DEF and routes
  the touched nets again (commit 3638fc9); the router ends with no
  violation, and no other net's wiring moves. Sign-off's frozen check finds
  no cell added, moved, removed or resized against each revision's
  base-layer DEF, 41 nets routed again in each, and `rtl` and `equiv` pass
  against the changed RTL. Setup at SS is +51.8 and +26.3 ps
  (from +52.8 and +60.4 on the base layers), hold at FF +10.6 ps in both
  (run record Metal change of Release 1.2).
- Release 1.0's base DEF checksum is corrected in the Release 1.1 record,
  and each release record gives the worst setup and hold paths.

These items stay open or were found:

- The revision's setup at SS fell to +26.3 ps: its worst path starts at a
  staging flag whose output now also drives a spare OAI22 of the busy flag.
  It stays above the 15 ps margin.
- The route in OpenROAD on the base-layer DEF, tried first, did not serve:
  with every net ordinary it stopped on pins of untouched nets (DRT-1231),
  and with the other nets held as special wiring it left spacing markers
  that sign-off failed. The metal change now runs in the layout tool. A
  first release run, of commit 5298846, routed from the layout tool's own
  database of the ECO stage, passed too but moved one untouched net; this
  release replaces it.
- The bench of Release 1.2 took its first register write 8 core edges
  after the arm, where the slave could take one at 6, had no control reset
  between the load of the injected word and its store, and with a second
  draw of mutants left mutant 23 (a data bit of bank 3's decoder) alive.
  Tests for all three were added to the bench after the release, on the
  same RTL and layouts, and both revisions still give SIGNOFF PASS with it
  (run record Bench additions after Release 1.2).
- Further draws of mutants (`--seed 3`, `4` and `5`) left 6, 3 and 5
  survivors on that bench, the third draw under the 85% bar. The bench
  now catches nine of them, among them the error counters' saturation,
  which brings branch coverage to 100%, and the other five are proved to
  change no output, three of them under the specification's minimum reset
  length. Sign-off's own proof does not decide those five, so the draws
  read 28, 29 and 28 of 30, and 20 of 20 in control (Mataro-HB design
  review, section Listed misses).
- The items that Releases 1.1 and 1.0 left open stay open.

## Release 1.1

Release 1.1 is commit 70cc7d5. It recovers cell area in both revisions, to
the specification's utilization, on the released RTL, outline and pins, and
times the released views at the chip level. `make signoff` from a clean
checkout of that commit passed in 22 minutes, both revisions give SIGNOFF
PASS, also with `signoff run --release`, and `signoff lock` passes (run
record Release 1.1). A checkout of it still builds its layouts and views
with `make layout handoff`, with the same DEF and GDS checksums and views
equal to its release/ folder (run record Release 1.2). What this release
closed:

- Utilization. Release 1.0 read 49.7% and 55.6% routed, against 49.5% and
  55%. The run record Cell area by cause puts the added points in the flop
  tree, which the builder sized almost wholly with BUFx16f at its 32.6 ps
  leaf aim. The tree now aims at 45 ps, three quarters of the 60 ps
  clock-path limit. Hold repair builds its delay from the kit's hold buffers
  (HB1xp67 to HB4xp67), the port buffers are BUFx2, and the last hold round
  loads the fast corner alone, as sign-off times hold, so both revisions aim
  at the same 10.5 ps. Utilization is 48.2% and 53.9%, hold buffers 380 and
  575 (from 472 and 900), and the SLVT share 2.6% and 2.3%. Sign-off gives
  +10.5 and +10.6 ps of hold at FF and +50.6 and +48.4 ps of setup at SS.
- The floorplan check holds the routed utilization at or under the
  specification's figure, where it allowed a point either way.
- The views are timed at the chip level (`make check-chip-timing`, part of
  `make signoff`): each revision's LEF and Liberty view as a black box in a
  chip netlist, at SS and FF, every port class, with the chip SDC's two-cycle
  paths. Both pass (run record Chip-level timing of the released views).
- The testbench is part of the locked limits, and the open-item list is
  tb/pending.

These items stay open or were found:

- The view writer's error on the control-register muxes grew with the new
  layouts: the SS views read the hold of two csr_awaddr inputs 8.6 ps
  (base) and 9.5 ps (revision) above the block's own. The Liberty check now
  allows up to 10 ps on the csr_ hold arcs, the top of that tool error as
  measured, and 8 ps elsewhere (run record Hold of the timing views at the
  AXI4-Lite inputs).
- The revision's SRAM clock lead at FF is 10.4 ps, at the bottom of the
  plan's 10 to 20 ps, and its setup at SS fell from +59.4 to +48.4 ps.
- The revision keeps the base's scan chain order with its frozen netlist,
  so its scan links take 169 hold buffers against the base's 29.
- The placement's own buffers (1,657 and 1,735, 1.3 and 1.6 points) are the
  largest added area and were not changed.
- No shift-mode timing view is released, so the chip can't time scan_in
  and scan_en against the block, and the chip SDC leaves the uncertainty of
  the two-cycle control paths to the chip.
- The items that Release 1.0 left open, below, stay open.

## Release 1.0

Release 1.0 is commit 2d21f56, and its record commit 472bff5. A checkout of
it still builds its layouts and views with `make layout handoff`, with the
same DEF and GDS checksums and views equal to its release/ folder. It handed
over both revisions at the locked outline: the base, and
the revision that gives up a 5.13 um north strip. For each, `make handoff`
builds the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final
netlist, the SPEF, the functional, shift and chip SDC and the pin file in
build/handoff/base and build/handoff/strip. The text views (LEF, Liberty,
SDC, pins) are committed in release/, and sign-off's `[[rebuilt]]` check
holds them equal to the built ones. The Mataro-HB integration notes say how the chip
takes them.

Both revisions gave SIGNOFF PASS, also with `signoff run --release`, and
`signoff lock` passed. What that release closed:

- The locked limits now hold the base outline (die area at most
  41,914.9 um2); the revision keeps its own goal of 40,953.1 um2.
- Hold at the macro inputs: the flow read up to 18 ps better than sign-off,
  because the router's extraction spreads a long wire's coupling along it.
  The flow now extracts as sign-off does and reads the same hold at the
  macro inputs. Sign-off gives +10.1 ps (base) and +10.5 ps (revision) at
  FF, where the record had +8.8 and +3.7 ps (run record Hold at the macro inputs, flow against sign-off). The
  revision's last repair aims at 11 ps, 1 ps above the base's, since the
  flow reads its shift-mode port paths 0.4 ps better than sign-off and the
  repair's route cost it 0.2 ps. The base's SRAM clock lead at FF is
  18.1 ps, inside the plan's 10 to 20 ps.
- The Liberty check allows 8 ps of pessimism on every port again. The
  written hold on the csr_ inputs reads high because the view writer times
  the enable muxes in front of the control registers faster than their
  Liberty arcs; it is up to 5.7 ps on the final views (run record Hold of the timing views at the AXI4-Lite inputs).
- Mutant 99 is proved equivalent in the block, by k-induction on the
  staging register driven by its own sequencer, where a proof at block
  level had stayed undecided.
- The chip's two-cycle paths on csr_* and irq rest on bench checks in every
  run and on `make check-control-paths`, which shows from static timing that
  those ports reach and are reached from ctl_clk registers alone.
- Both modes' constraints state the 60 ps clock-path transition. The macro
  clock branches were rebuilt to meet it, the tree keeps the leaf aim it was
  built with, and the clock check reads every pin of the tree at each corner
  and mode (run record Clock transition limit).

These items stay open:

- Mutant 99 in the staging register (the send choice stops after the third
  word) still counts as a survivor at sign-off, whose own proof stays
  undecided. `make mutant-proofs` now proves by k-induction that the block
  never reaches the case, so the mutant changes no output
  (Mataro-HB design review, section Listed misses).
- Launch-off-shift is not covered for the control clock divider. Patterns
  must launch off capture, since a launch off the last shift edge with the
  divider's enable register at 1 would clock `ctl_clk` on two consecutive
  core edges.
- The view writer's timing of the control-register muxes is a fault of the
  tool that could not be changed; the Liberty check catches it if it grows
  past 8 ps.
- Literals that cross a word are not model-checked, and no mixed-traffic
  case is shown to be the only one that kills its mutation.

To rebuild every view from a clean checkout, run `make signoff`: synthesis,
both layouts, the hand-off views of `make handoff`, every own check and both
sign-off runs. `make release-views` then copies the text views into
release/. The layouts repeat byte for byte only at the pinned thread count
of 8.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the reference model's tests, the SECDED decoder test, the
SRAM model's pin check, synthesis, the flow through global placement for both
revisions with the floorplan check, the equivalence proof of the placed base
netlist against the RTL, the early sign-off run on
both placed layouts, the same placement, floorplan check and early
sign-off for both revisions of the 1.25 GHz grade, and for the narrow
derivative. It took 11.7 minutes alone on a clean clone of commit e49ce6f
with an empty environment and an empty HOME. Where `python3` lacks pytest, CI installs the
distribution's `python3-pytest` with apt (as root), or else pytest with pip;
`FLOW_HOME` defaults to `/opt/orfs/flow`.

Other targets:

| Target | What it builds or runs |
|---|---|
| `GRADE=1250` (on any target below) | the 1.25 GHz grade: its constraints, synthesis, netlist of record, layouts in build/grade_1250 and views in release/grade_1250 |
| `make synth` | synthesis at the grade's clock into build/synth (build/grade_1250/synth) |
| `make layout` | both revisions to GDS in build/base and build/strip: the base layers from the netlist of record, then the input ports' hold stages (and on the 1.25 GHz grade the leakage recovery) |
| `make base-layers` | the base layers alone (`base_layers.def`) |
| `make netlist-of-record` | the synthesized netlist of the checked-out RTL into `netlist/` |
| `make path-classes-steps` | setup at SS and hold at FF by path class at placement, after the clock tree and final, with leakage at TT |
| `make narrow-layout`, `make signoff-narrow` | the narrow derivative to GDS in build/narrow from `netlist/mataro_hb_narrow.v`, and its own checks and sign-off run; `VARIANTS=narrow` on `handoff`, `release-views`, `check-clock` and the other per-variant targets |
| `make check-transitions` | the worst data-pin transitions of each final layout at SS against 320 ps |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin file in build/handoff |
| `make signoff` | everything from a clean checkout: both grades, the narrow derivative, the five sign-off runs and every own check |
| `make check-clock`, `make check-control-paths` | the clock check of both final layouts, the control-path check |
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
