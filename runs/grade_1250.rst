The 1.25 GHz grade
==================

This record closes the 1.25 GHz grade (core period 0.800 ns) of both
revisions, from Release 1.2's RTL, outline, rows, macro places and pins. Every
run below is ``make GRADE=1250 layout`` at 8 threads, from the grade's
synthesis at 800 ps. Timing is the flow's final report, one corner a session,
which lies within 0.5 ps of sign-off on Release 1.2's layouts (run record Flow
against sign-off). The path classes are those of ``flow/path_classes.tcl``:
the worst setup slack at SS and the worst hold slack at FF of each class, at
global placement (ideal clocks), after the clock tree (placement wires) and
on the routed, extracted layout, with the block's leakage at TT
(``make GRADE=1250 path-classes-steps``). Release 1.2's final layouts read
1.070 mW (base) and 1.072 mW (revision) of leakage at TT the same way.

Synthesis
---------

``make GRADE=1250 synth`` (tools/synth.tcl with the grade's constraints)
gives 26,020 cells and 3,835 um2, where Release 1.2's RTL at 888.9 ps gives
3,819 um2 and Release 1.2's netlist of record (the Release 1.1 RTL) 3,797
um2. The 38 um2 over the netlist of record is 0.45 points of the revision's
8,457 um2, which the area budget below has to absorb. Placed in the revision's
outline before any timing work, the netlist read 52.5% at global placement
(4,444 um2 of cells and taps, spare cells and scan included), and the
floorplan check's estimate for the routed layout, at Release 1.1's growth of
11.5%, was 55.4%, over the ceiling; the base read 47.1% placed and 49.8%
estimated. The grade's area budget was therefore the growth in repair. The netlist was committed as the
grade's netlist of record (``netlist/mataro_hb_1250.v``) once the read and
write classes and hold at the macro inputs had been judged at global
placement, in the first table below.

The band is now fixed at Release 1.1's 190 rows in the settings. The grade's
netlist alone would have sized it at 191, which grows the base die to
187.49 x 223.83 um (over the locked 41,914.9 um2) and moves the west and east
pins, as the design review's row F2 foresaw for spare cells.

First layouts: the flow of Release 1.2
--------------------------------------

The flow as it built Release 1.2, at the new period.

Limit before: none; this is the starting point. Result: both revisions meet
setup and hold (base +39.5 / +10.5 ps, revision +26.4 / +10.6 ps), with SLVT on
26.7% and 18.5% of cells. The revision's routed utilization is 55.02%,
over the 55% ceiling (floorplan check FAIL). The area by cause
(``flow/area_causes.py``) against Release 1.2's revision: setup and
electrical repair buffers 112.7 um2 (1,294 cells) against 71.8 um2 (815),
the synthesized netlist +38 um2, the flop tree +7 um2; the placement's own
buffers are the same (126.5 against 128.0 um2). The setup repair after the
clock tree met 297 failing ends, removed 794 buffers and inserted 1,080, and
the one at global route inserted 382 more. So the limit is area, spent on
buffers by the setup repair.

.. include:: tables/grade_1250_first.txt
   :literal:

Second layouts: threshold voltage first, then a full repair
-----------------------------------------------------------

Why: SLVT has the footprint of LVT, so a swap costs no area (the plan's first
means). Each setup repair of the grade now runs a round of Vt swaps alone
(``vt_swap_options`` in ``tools/pnr_hooks.tcl``) and then the full repair.
A first form that ran the repair without buffering first sized cells up
instead and came out larger (revision 4,670 um2), so it was dropped.

Result: the swaps alone left the clock-tree stage at -17.8 ps (base) and
-12.8 ps (revision), and the full repair that followed still sized every cell
again, as it does before detailed routing (tools/README.rst), and
inserted 827 and 1,212 buffers. Base 4,599 um2, revision 4,624 um2 (54.67%),
setup +42.0 and +44.5 ps, SLVT 30.8% and 31.5%. The limit is still the full
repair, which spends area on paths that already meet.

.. include:: tables/grade_1250_second.txt
   :literal:

Third layouts: threshold voltage first, then the failing paths alone
--------------------------------------------------------------------

Why: the second layouts showed that the swaps close most ends and that the
full repair after them is what adds the area. The repair after the swaps now
runs only where ends are still under the 15 ps margin, and changes the cells
of the failing paths alone (``failing_paths_options`` in
``tools/pnr_hooks.tcl``). An extra call that gave spare slack back for power
after the global-route repair (OpenROAD's power recovery of
``repair_timing``) changed no cell and was
not kept.

.. include:: tables/grade_1250_third.txt
   :literal:

Result: base 4,570 um2 (48.64%), revision 4,607 um2 (54.48%); setup +23.5 and
+28.3 ps, hold +10.6 ps in both; SLVT 33.6% and 16.7%. The revision's SRAM
clock lead at SS came out at 33.3 ps, under the grade's band of 35 to 39 ps
(clock check FAIL): its flop tree is faster than the base's (mean flop
arrival 242.6 against 249.9 ps behind one delay buffer), the strongest mouth
buffers left its channel 3 5.3 ps late, inside the tree's 6 ps window, and
the routed wires took a further 5 ps off the lead.

Fourth layouts: the revision's SRAM branches trimmed finer
----------------------------------------------------------

Why: the lead is set where the tree builds the SRAM branches. With a window of
3 ps the revision's tree takes a second delay buffer behind the root; with
Release 1.2's four mouth buffers it then landed 1.8 to 8.0 ps early on every
channel and the routed lead read 39.9 ps, over the band. With mouth buffers
in finer steps (BUFx4f to BUFx16f, eight sizes) and an aim of 41 ps, every
channel landed within 1.7 ps of the aim and the lead read 36.8 ps. The same
trim on the base put its routed lead at 33.5 ps and its setup at +13.6 ps,
under the margin, so the base keeps Release 1.2's tree, whose lead is in the
band.

The clock check then read no transition limit in the grade's constraints:
it parsed the grade's own files, which set the period and source the shared
ones, and so skipped the 60 ps limit as unset. Once it read them through,
it failed the revision: the weakest mouth, BUFx4f, left the lower wire of
channel 0 at 64.2 ps at SS. The revision's mouths now start at BUFx5 (seven
sizes); every channel lands within 2.1 ps of the aim, the lead reads 38.0
ps at SS, and the worst clock transition 50.9 ps.

Result, the grade as committed (with the stages of the next section): the
base is the third layouts' base (final DEF ``4fabb33d``), and the revision
reads:

=================================  ==============  ==============
Figure                             Base            Revision
=================================  ==============  ==============
setup at SS, worst                 +23.5 ps        +23.8 ps
hold at FF, worst (flow)           +10.6 ps        +10.6 ps
SRAM clock lead, SS / FF           36.3 / 16.2 ps  38.0 / 16.5 ps
worst clock transition, SS         53.8 ps         50.9 ps
utilization, routed                48.64%          54.44%
SLVT share                         33.6%           16.4%
cell area with taps                4,570.1 um2     4,603.9 um2
=================================  ==============  ==============

.. include:: tables/grade_1250_final.txt
   :literal:

Sign-off of the committed layouts (``signoff run --record``, before the
release run) read setup at SS +24.0 ps (base) and +24.5 ps (revision), hold
at FF +10.5 and +10.6 ps in both modes, SIGNOFF PASS in both.

Sign-off, and the input ports' hold
-----------------------------------

Sign-off of the fourth layouts (the form with BUFx4f) passed setup and hold
in both revisions but read the revision's hold at FF in shift mode at +8.57
ps, from ``scan_in[2]`` into ``u_near_buf.ring_poison[52]``, under the 10 ps
that every release keeps, where the flow's report read +10.6 ps. Sign-off
times each mode in a session of its own, reads the parasitics before the
constraints, and counts the port budgets from the register nearest the mean
clock arrival of that session (``u_out.skid_data[125]``, 123.6 ps). The hold
round times both modes in one session and reads the parasitics after the
constraints, so it counted from another register, 126.4 ps, and saw the scan
inputs 2.8 ps better. Reading the parasitics first in the two-mode session
was tried and made it worse (the shift mode's AXI4-Lite inputs then read -10
ps, a reference that sign-off does not choose), so it was not kept.

A session with one mode alone and the parasitics first reads what sign-off
reads (+8.52 ps at ``scan_in[2]``, +9.70 at ``scan_in[1]``). A first stage
padded the scan inputs so, but on the committed revision, whose tree was
trimmed again (previous section), sign-off then read the functional mode's
token inputs at +9.36 ps (``tok_data[6]``): the same gap on the core clock's
reference register. The grade's layouts therefore end with two scripted
stages, ``flow/9_ports_func.tcl`` and ``flow/9_ports_shift.tcl``
(``flow/ports_hold.tcl``): each times one mode alone as sign-off does, looks
at the paths from the input ports alone, and pads those under the hold
round's 10.5 ps aim with the round's own machinery (fill taken out, hold
buffers, the touched nets routed again, 0 router violations). The
functional mode goes first, so that its setup checks see the padding. On the
committed revision the functional stage found +9.4 ps at ``tok_data[6]`` and
left +10.7 ps, the shift stage +9.2 ps at ``scan_in[2]`` and left +10.6 ps,
before extraction; the base's inputs read +15.9 and +14.5 ps and it took
none, so its final DEF is unchanged. Release 1.2's layouts do not run these
stages: they stay as released, and their sign-off read +10.6 ps at FF in both
modes.

How each class closed
---------------------

Final layouts, setup at SS and hold at FF (the last table):

- ``pending`` flags into the sequencer: by the Vt swaps; +69.9 (base) and
  +66.4 ps (revision). Release 1.2's revision lost 34 ps here to a spare
  load in its metal change, which the grade does not carry.
- Near-buffer select into ``hb_stage``: by the Vt swaps, +47.5 and +37.7 ps.
- SRAM to bank register: +41.4 and +46.4 ps at placement with ideal clocks,
  before any lead; with the swaps in the decode cone and the lead of 36 to
  38 ps, +39.3 and +37.5 ps final. The plan expected about -23 ps at this
  period from the earlier layouts' figures; the grade's synthesis at 800 ps
  builds the decode faster, and no placement or RTL change was needed.
- Into the SRAM: +71.0 and +72.5 ps; hold at the macro inputs at FF +11.2
  ps in both.
- Bank register to ``hb_stage``: +171.6 and +120.7 ps, never near.
- Input and output ports, control clock, control to core: met by the swaps
  and the hold round; the worst hold of the block is +10.5 ps at FF.

The lead was kept at its built value (the plan's third means); no other skew
was scheduled, no cell was sized beyond what the failing-path repair chose,
and no RTL was changed. The worst setup paths at SS run in the staging
control of ``hb_stage`` (release record Release 1.3).
