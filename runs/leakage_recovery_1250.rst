Leakage recovery of the 1.25 GHz grade
======================================

Release 1.3's setup repairs swapped cells to SLVT at the clock-tree and
global-route stages and never gave a swap back (run record Where the 1.25
GHz grade's SLVT cells sit). Release 1.4 adds a recovery stage to the
grade's flow, ``9_recover`` (``flow/recover.py`` driving
``flow/recover.tcl``), on each revision's final layout of Release 1.3
(``9_ports_shift.def``, rebuilt with the record's checksums ``4fabb33d`` and
``67b1df2b``) and its extracted parasitics.

How the stage works
-------------------

Each step is a session of its own that reads the input layout, applies the
swaps made so far, reads the parasitics and then the constraints of one
mode, and times one corner, as sign-off does.

1. Hold at FF, functional mode and then scan shift: the slack of every hold
   end before any swap, which gives each register its hold room.
2. SS, functional mode: SLVT cells to LVT, in order of the leakage that the
   swap saves at SS, in batches of 300 timed together.
3. Hold at FF in each mode, taking back what breaks the hold rule.
4. SS: LVT cells, the ones just swapped included, to RVT, then hold again.
5. Checking rounds, setup at SS in each mode and hold at FF in each mode,
   until a whole round changes nothing (two rounds in the base, one in the
   revision).

A swap is made only between masters of the same size whose pins and
obstructions have the same shapes; the abstracts differ only in the
threshold implant that they draw as an obstruction. Clock-tree cells (every
cell with an output in the clock network, and every cell of the divider)
and spare cells are never tried. A swap stands only if, after it:

- every path through the cell keeps 20 ps of setup at SS. The stage uses
  20.5 ps, since on its first run sign-off read one path 0.1 ps below the
  flow's timer (19.9 ps). Every setup end also keeps the floor, which
  catches a path slowed through the lower pin capacitance of a swapped load.
  Paths from and to the budgeted ports (all inputs and outputs but the
  clock, resets and scan ports) keep 50 ps, or their Release 1.3 slack less
  1 ps where that was lower, for the chip's timing of the views (below);
- every hold end at FF keeps the hold round's 10.5 ps aim in each mode, or
  its slack before the recovery where that was lower;
- every pin of the cell's output nets, its own output included, stays under
  290 ps at SS, and no output drives more than its capacitance limit.

A batch cell that breaks a rule is taken back one step (RVT to LVT, LVT to
SLVT), the worst first and the one that saves least among equals. For a hold
end the capturing register goes back first, since its hold time belongs to
its flavour. A register is tried only with 8 ps of hold room beyond the aim
(review finding H1: an RVT scan flop needs up to 5 ps more at FF).

The input ports' hold stages then run on the recovered layout as checks
(``9_ports_check_func``, ``9_ports_check_shift``) and fail if they would
pad. ``checks/def_masters.py`` compares Release 1.3's final DEF with the
recovered one and fails unless cell masters alone changed, each to a slower
flavour of the same cell (``make check-recovery``, which also shows it
failing on a copy with one cell moved by a site).

What the stage did
------------------

==============================  ===============  ===============
Step (``9_recover.log``)        Base             Revision
==============================  ===============  ===============
SLVT to LVT: tried / kept       9,927 / 7,192    4,900 / 3,079
LVT to RVT: tried / kept        19,255 / 11,017  20,481 / 11,909
taken back for setup            11,664           10,849
(of them, at a setup end)       (711)            (445)
taken back for transition       6                4
taken back for hold             1                1
cells swapped in the end        15,497           13,867
registers among them            2,066            2,235
hold buffers among them         401              537
==============================  ===============  ===============

The two hold take-backs were inverters (RVT to LVT) on the output nets of
scan-link launch flops, whose lower input capacitance had sped up the link:
``u_out.skid_data[118]`` SI at 10.48 ps (base) and ``u_out.out_tdata[67]``
SI at 10.49 ps (revision), in the functional mode. No register was taken
back for hold; the 8 ps of room kept the others out.

The comparison of the DEFs (``make check-recovery``):

.. code-block:: text

   base:     masters changed: 15497 (SLVT to LVT 4782, LVT to RVT 8690, SLVT to RVT 2025)
   revision: masters changed: 13867 (SLVT to LVT 2250, LVT to RVT 10948, SLVT to RVT 669)
   def_masters PASS: no difference besides cell masters changed to another flavour of the same cell
   with one cell moved: components moved: 1 (exit 1)

The input ports' checks found nothing to pad: the worst input at FF reads
20.4 ps (functional) and 18.3 ps (shift) in the base, 14.3 and 14.4 ps in the
revision, against the 10.5 ps aim. Seen to fail: run on the revision's
extracted base layers before Release 1.3's port stages (``9_eco``), the
functional check stopped with ``port hold: tok_data[6] at 9.4 ps in mode
func would be padded after the recovery``.

The first runs
--------------

Three faults of the stage were found on its way to this version, each by
reading the result:

- Taking a cell back returned it to its Release 1.3 master, not to the
  flavour of the step before, so a cell that failed as RVT lost its LVT
  gain too (6,190 SLVT cells were left in the base instead of about 3,100).
- The timer's and the database's instance names differ in their escapes,
  so the hold step found no swapped register on a failing path and
  stopped. The lists now use the timer's names.
- A swap can slow a path that does not pass through the swapped cell: its
  slower flavour has a different pin capacitance, which changes the
  driver's delay on the net's other branches. The first batch run ended
  at +19.3 ps in the flow's timer. Every end is now checked against the
  floor as well, and the culprit is the swapped cell on the failing path or
  on its nets.

The first layouts that the stage wrote passed sign-off's slack and
transition checks, but with setup at SS of +20.1 (base) and +19.9 ps
(revision) and a swapped buffer's own output at 301.7 ps, over the 290 ps
guard: the transition rule read the pins that the net drives and not the
driving pin. The stage now reads the driving pin too, and keeps 20.5 ps of
setup in its own timer.

The first release build (run record Release 1.4) then failed the
chip-level timing of the revision's views at SS: control inputs -6.46 ps at
``csr_awaddr[7]`` (16 pins) and ``out_tready`` -0.60 ps, against +144 ps
and more in Release 1.3. The stage had taken every port path down to the
20.5 ps floor, and the chip check, which counts the port budgets from the
view's latest clock arrival instead of the block's mean and reads the
writer's excess on the AXI4-Lite inputs, lies up to 27 ps below the
block's own slack there. Paths from and to the budgeted ports now keep 50
ps. The chip check then passes (``make GRADE=1250 check-chip-timing``, worst
setup at SS in ps):

=============  ============  ============  ============  ============
Class          Base, 1.3     Base, 1.4     Rev., 1.3     Rev., 1.4
=============  ============  ============  ============  ============
tokens in      +43.3         +34.5         +64.7         +37.9
stream ready   (not kept)    +19.6         (not kept)    +3.9
control in     +164.4        +28.8         +144.0        +23.3
=============  ============  ============  ============  ============

The revision's ``out_tready`` path had 26.5 ps in the block in Release 1.3
and keeps 25.8 ps, so its +3.9 ps at the chip is about what Release 1.3 gave
there; the record of Release 1.3 kept only the classes above.

Results
-------

Census of the final layouts (``make GRADE=1250 vt-census``, one corner a
session) and sign-off (``signoff run --only slack,electrical,clocks`` on the
build of this stage):

=================================  =================  =================
Figure                             Base               Revision
=================================  =================  =================
SLVT share                         33.6% to 10.6%     16.4% to 6.6%
SLVT / LVT / RVT logic cells       3,127 / 9,901 /    1,989 / 10,463 /
                                   15,145             16,034
cell leakage, TT                   0.1199 to 0.0506   0.0806 to 0.0413
                                   mW                 mW
cell leakage, SS 100 C             0.8455 to 0.3965   0.6119 to 0.3393
                                   mW                 mW
macros, typical view               1.0312 mW          1.0312 mW
setup at SS, sign-off              +24.0 to +20.4 ps  +24.5 to +20.6 ps
hold at FF, both modes, sign-off   +10.5 to +10.6 ps  +10.6 to +10.5 ps
data pin nearest its limit at SS,  288.5 ps           279.5 ps
sign-off
=================================  =================  =================

The targets are met in both revisions: SLVT at or under 16.4%, and cell
leakage at TT and at SS below Release 1.3's (-58% and -53% in the base,
-49% and -45% in the revision). Utilization, placement and wiring are
unchanged.

SLVT cells left, by the class of their worst setup path at SS:

=================================  ======  ========
Class                              Base    Revision
=================================  ======  ========
SRAM to bank register              24      18
near-buffer select into hb_stage   767     362
input ports                        5       5
output ports                       4       0
clock gate enable                  104     130
other paths                        2,211   1,470
no path under 60 ps                12      4
=================================  ======  ========

Nearly all of them (2,634 and 1,864) sit on paths between 20 and 30 ps,
where a slower flavour would take the path under the floor. The near-buffer
select class gained SLVT cells by class: cells of paths with more slack
moved to RVT, which left these paths as the worst through their SLVT cells.

In the flow's timer (``make GRADE=1250 path-classes``, parasitics read
first) every class of paths between registers ends between +20.5 and +28.6
ps at SS, but for the bank register into ``hb_stage`` (+51.0 and +41.1 ps);
the input ports end at +40.1 and +25.8 ps, the output ports at +51.7 and
+49.8 ps, and the control clock at +50.7 and +50.2 ps.

Transitions. The flow's timer reads the same worst data pins before and
after, on cells that the stage did not touch (326.0 ps base, 324.6 ps
revision, both at SS). Sign-off passes the transition and capacitance
checks and names 288.5 and 279.5 ps after: those are the pins nearest their
own limits, not the worst transitions. The two pins above are XNOR outputs,
to which the kit gives a limit of 4000 ps, and sign-off reads them as the
flow does, so they are over 320 ps and listed (run record Transitions read
by the flow and by sign-off). The new pins near the 290 ps guard are those
of swapped cells that stopped at it (``rebuffer2250`` at 288.0 ps in the
base).

What was not run: the typical corner's timing, which no limit asks for; a
recovery of the 1.125 GHz grade, whose base layers its metal change treats
as made.
