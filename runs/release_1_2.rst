Release 1.2
===========

Release 1.2 was built from a clean checkout of commit 4e27d3f with
``build/`` empty, beside the locked limits, at the flow's pinned 8 threads:
``make -j2 layout`` (260 s: synthesis of the changed RTL, both revisions'
base layers from the netlist of record, the metal change and GDS), then
``make signoff`` (1,216 s, 20 min 16 s: the hand-off views, every own check
and both sign-off runs), which ended with exit status 0. In all 24 min 36 s.
``signoff lock``, then ``signoff run --record`` on both configurations side
by side, then ``signoff run --release`` on both side by side, ran on the
same build.

An earlier release run, of commit 5298846, whose metal change started from
the layout tool's database of the ECO stage, also passed in every run; the
route now starts from the base-layer DEF (run record Metal change of
Release 1.2, section Routes tried before), so this run replaces it.

Verdicts
--------

The two lines of ``make signoff``, of the ``--record`` runs and of the
``--release`` runs::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

``signoff lock`` gave LOCK PASS (1 locked file), and every run's ``lock``
check passed. The testbench is no longer locked, since this change of
function changes it. Both runs of ``make signoff`` passed their ``record``
check (19 of 19) against the figures recorded before; the ``--record`` runs
then renewed ``runs/signoff.csv`` with this build's figures, and the
``--release`` runs compared against those. The ``rebuilt`` check found the
committed release views (LEF, Liberty at three corners, SDC, pins) equal to
those just built, 8 of 8 in each revision. ``faults`` passed with 11 planted
faults in the base, among them ``arm_read_left_out`` and
``metal_edit_tied_high`` on the metal change, and 4 in the revision.
``frozen`` passed in both, against each revision's own base-layer DEF.

The own checks of ``make signoff`` all passed on both revisions:

==============================  ==============================================
Check                           Result
==============================  ==============================================
floorplan and layout            0 failed; utilization 48.60% and 54.19%
                                routed, at most 49.5% and 55%; SLVT 2.3% and
                                2.7%
clock, every corner and mode    0 failed; worst transition 51.1 and 50.8 ps
                                (SS), insertion 251.0 and 255.7 ps, SRAM
                                clock lead at FF 16.7 and 17.0 ps
scan shift                      8 chains of 581 and 582 in each final
                                netlist, PASS
pins                            397 pins, none north; 0 differ between the
                                revisions, and 0 against the committed pin
                                files, unchanged since Release 1.1
control paths                   65 inputs and 42 outputs on ``ctl_clk``, 0
                                failures, in each revision
Liberty views                   six views, 0 failed
chip-level timing               both revisions at SS and FF, PASS
SRAM model                      6 ports match the LEF and Liberty
four-state run                  no unknown control output in 369 cycles
==============================  ==============================================

What changed
------------

- Base layers (commit 0976191): 297 spare cells in 27 clusters of 11 (tie
  low, tie high, two INVx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2,
  BUFx2, SDFHx1, all LVT), 33.5 um2, 1.0% of the placed cells, on a 7 by 3
  grid over the band and beside six units. The layouts are built from the
  committed netlist of record of the Release 1.1 RTL, so the outline, rows,
  macros and every pin stay (run record Base layers with spare cells).
- Function: INJ_CTRL, INJ_DATA and INJ_CHECK ignore writes, and ARM reads 1,
  until the SRAM has stored the injected word; ID reads 0x4842_0002
  (Mataro-HB interface, section Error injection).
- Metal change: 55 pin edits and 14 spare gates in each revision, derived
  from each revision's own routed netlist, proved equal to the changed RTL
  before routing, and routed by the layout tool on the base-layer DEF (run
  record Metal change of Release 1.2). Sign-off's frozen check: base
  layers, ports, pins, pin order and outline 0 changes; cells added,
  removed, resized and moved 0; nets rerouted 41 and 41, the touched nets
  alone.

The bench against Release 1.1: one run added, ``+test=injection`` (mask
writes at every control edge from 8 core edges after the arm until two
control cycles after ARM reads 0, at both distances from load to store; a
control reset alone and a core reset alone while busy, each with an access
in the first cycle after; strobes; the ID), and the ID it expects is
0x4842_0002. No other line of the bench changed, so every check of Release
1.1 stays. Coverage is 100% of lines and 98.7% of branches, and the mutant
scores 30 of 30 and 19 of 20 in control, in both revisions' runs. The write
at the earliest control edge after the arm (6 core edges), a control reset
between the load and the store, and every bit of every bank were added to
the bench after this release (run record Bench additions after Release
1.2).

Figures against Release 1.1
---------------------------

Sign-off figures of the ``make signoff`` runs unless the row says
otherwise; the clock figures come from the clock check's dumps of the final
layouts. Release 1.1's are those of its run record.

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.1   Base        Rev., 1.1   Revision
=================================  ==========  ==========  ==========  ==========
cells in the synthesis             25,892      26,363      25,892      26,363
placed cells                       29,369      29,638      29,730      29,838
cell area with taps (um2, check)   4,527.6     4,567       4,559.9     4,582
utilization, routed (check)        48.18%      48.60%      53.92%      54.19%
SLVT share (check)                 2.6%        2.3%        2.3%        2.7%
setup, SS (ps)                     +50.6       +51.8       +48.4       +26.3
hold, FF (ps)                      +10.5       +10.6       +10.6       +10.6
hold, SS (ps)                      +30.3       +30.6       +25.8       +25.9
setup, shift, SS (ns)              +5.42       +5.39       +5.40       +5.38
clock transition, SS (ps, check)   52.0        51.1        50.9        50.8
insertion, core, SS (ps, check)    247.1       251.0       239.5       255.7
skew with SRAM pins, SS (ps)       52.6        51.2        45.9        48.6
SRAM clock lead, FF (ps, check)    17.4        16.7        10.4        17.0
power, workload (mW)               54.0        54.2        54.3        54.0
leakage, TT (mW)                   1.073       1.072       1.072       1.074
static drop, worst rail            0.67%       0.67%       0.71%       0.71%
DRC markers beyond a stock block   0           0           0           0
router violations                  0           0           0           0
=================================  ==========  ==========  ==========  ==========

The synthesis count of Release 1.2 is that of the changed RTL, sign-off's
reference for equivalence; the layouts carry the netlist of record (25,892
cells) with the spare cells. The revision's setup fell from +60.4 ps on its
base layers to +26.3 ps: its worst path now starts at ``pending[3]``, whose
output also drives a spare OAI22 of the busy flag (below). It stays above
the 15 ps margin.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each revision,
over both modes, read from the timing folders of the ``make signoff`` runs
by ``flow/path_excerpt.py`` with their largest stages::

   base
   worst setup at SS, mode func: +51.8 ps
     from u_stage.pending[3]$_SDFF_PP0_
     to   u_copy_seq.offset[15]$_SDFF_PP0_
     24 stages, 764.3 ps; the largest:
        101.6 ps  u_stage.pending[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         55.3 ps  _27740_/Y (AND4x2_ASAP7_75t_SL)
         50.5 ps  _36052_/Y (OR4x2_ASAP7_75t_SL)
         47.0 ps  _36029_/Y (AO32x2_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.6 ps
     from u_stage.hold_poison$_DFFE_PP_
     to   u_stage.land_poison$_DFFE_PP_
     2 stages, 38.0 ps; the largest:
         31.9 ps  u_stage.hold_poison$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          6.1 ps  _36667_/Y (INVx1_ASAP7_75t_R)
   revision
   worst setup at SS, mode func: +26.3 ps
     from u_stage.pending[3]$_SDFF_PP0_
     to   u_stage.end_after[1]$_SDFF_PP0_
     25 stages, 794.7 ps; the largest:
        102.8 ps  u_stage.pending[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         56.7 ps  _27740_/Y (AND4x2_ASAP7_75t_SL)
         38.2 ps  _28151_/Y (AND5x2_ASAP7_75t_SL)
         37.8 ps  _36403_/Y (AO32x1_ASAP7_75t_L)
   worst hold at FF, mode func: +10.6 ps
     from u_stage.poison_offset[18]$_SDFF_PP0_
     to   u_stage.poison_offset[20]$_SDFF_PP0_
     1 stages, 33.5 ps; the largest:
         33.5 ps  u_stage.poison_offset[18]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)

The stage delays exclude the clock paths, which the slack counts too. Both
worst setup paths start at a ``pending`` flag of the staging register, whose
QN now also drives a spare OAI22 of the busy flag; its first stage is 102
and 103 ps, the largest of either path.

Chip-level timing
-----------------

``make check-chip-timing`` on the committed views of both revisions, worst
slacks in ps, setup / hold (Chip-level timing of the released views gives
every class)::

   base ss:  tokens in +148.38 / +87.70, control in +227.08 / +87.68, control out +392.53 / +58.12
   base ff:  tokens in +292.02 / +38.71, stream out +333.12 / +26.69, control out +601.73 / +21.48
   strip ss: tokens in +138.87 / +83.30, control in +223.53 / +96.52, control out +476.04 / +60.02
   strip ff: tokens in +287.86 / +38.96, stream out +337.69 / +25.46, control out +641.90 / +25.73
   chip timing PASS (base, strip at ss, ff)

Checksums
---------

The clean run's files equal those of the trial build byte for byte, and
its base-layer files equal those signed off in the run record Base layers
with spare cells:

=====================  ================================================================
File                   SHA-256
=====================  ================================================================
base, base-layer DEF   ``c86567b1b758558447d449b3e21ccaec6645a42c135396dcb6e6b068926cce04``
base, base-layer GDS   ``249b48b96acac338f4f096770937470e335a8e7c2dafdf250971e70c98745d1c``
base, final DEF        ``1e6c8d5414711f3608566a4fcbfb89f4639fff20d407bc2f3d21055bfd3f6f3d``
base, final GDS        ``460114abc9ab160251a3fd9556d387220d3fddf400d94a988dacba1e30567e36``
revision, base-layer   ``0a31fb1c9edcfa336e21e7dd07931bb4a36bbce9310d6849e42a085da8c0e0fd``
DEF
revision, base-layer   ``926b337fb86bb2bd63b62d41cacdf9c4b9bc22ebafa0ccd36db75ba9638c2bed``
GDS
revision, final DEF    ``eec89352c711a3cf40dd7611fefc8c326f8279661ebdb423f693c9675e572258``
revision, final GDS    ``130279dc32938f6d5c27179acb696d1571057a3f5099c4b596afed0a37388549``
=====================  ================================================================

Release 1.1 still builds
------------------------

A clean checkout of commit 70cc7d5 with an empty ``build/`` ran ``make
layout handoff`` in 10 min 10 s. Its DEF and GDS equal Release 1.1's
checksums (``3c3b3540...``, ``daec4286...``, ``29f1b7ce...``,
``732942d7...``), and its hand-off views equal that commit's ``release/``
folder, 8 of 8 files in each revision.

What was not run
----------------

* ``make model`` (the Murphi models), ``make sim`` (the bench in the
  simulator) and ``make mutant-proofs`` are outside ``make signoff``; the
  bench and coverage ran inside sign-off, and ``tests/test_model.py`` ran
  when the model changed (commit ced22a0), not in this run.
* The chip-level timing covers SS and FF. The TT views, the shift mode, for
  which no view is released, and the chip's wiring were not timed.
* The metal change was not tried on a base-layer database older than this
  release's: a change made to a chip whose base layers are already made
  would start from those files, whose checksums are above.
