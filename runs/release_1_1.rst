Release 1.1
===========

Release 1.1 was built by ``make signoff`` from a clean checkout of commit
70cc7d5, beside the locked limits, with ``build/`` empty, at the flow's
pinned 8 threads. The run took 1,326 s (22 min): synthesis, both revisions
to GDS, the hand-off views, every own check and both sign-off runs, and it
ended with exit status 0. ``signoff run --release`` then ran on both
configurations of the same build. The layouts are those of the trial build
on which ``runs/signoff.csv`` was recorded, byte for byte.

Verdicts
--------

The two lines of ``make signoff``, then those of ``signoff run --release``
(the two side by side, about 16 minutes)::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

The record check of both runs compared their figures with runs/signoff.csv,
renewed by ``--record`` runs on the trial build, and passed (19 of 19 items
each). ``signoff lock`` gave LOCK PASS (6 locked files, now the testbench
among them, and no pending row off the locked list), and both runs' ``lock``
check passed. Their ``rebuilt`` check found the committed release views
(LEF, Liberty at three corners, SDC, pins) equal to the ones the run had
just built, 8 of 8 in each revision. The ``faults`` check passed with nine
planted faults in the base, the three new ones among them
(``release_1_0_cell_area``, ``control_hold_arc_raised``,
``dropped_token_arc``), and three in the revision.

The own checks of ``make signoff`` all passed on both revisions:

==============================  ==============================================
Check                           Result
==============================  ==============================================
floorplan and layout            0 failed; utilization 48.18% and 53.92%
                                routed, at most 49.5% and 55%; SLVT 2.6% and
                                2.3%
clock, every corner and mode    0 failed; worst transition 52.0 and 50.9 ps
                                (SS), insertion 247.1 and 239.5 ps
scan shift                      8 chains of 578 in each netlist, PASS
pins                            397 pins, none north, 0 differ
control paths                   65 inputs and 42 outputs on ``ctl_clk``, 0
                                failures, in each revision
Liberty views                   six views, 0 failed (8 ps, 10 ps on the
                                ``csr_`` hold arcs)
chip-level timing               both revisions at SS and FF, PASS
SRAM model                      6 ports match the LEF and Liberty
four-state run                  no unknown control output in 369 cycles
==============================  ==============================================

Figures against Release 1.0
---------------------------

Sign-off figures unless the row says otherwise. The clock figures come from
the clock check's dumps of the final layouts.

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.0   Base        Rev., 1.0   Revision
=================================  ==========  ==========  ==========  ==========
utilization, routed (check)        49.70%      48.18%      55.64%      53.92%
cell area with taps (um2)          4,670.4     4,527.6     4,705.0     4,559.9
placed cells                       29,622      29,369      30,275      29,730
hold buffers (DEF)                 472         380         900         575
SLVT share (check)                 3.9%        2.6%        9.8%        2.3%
setup, SS (ps)                     +51.7       +50.6       +59.4       +48.4
hold, FF (ps)                      +10.1       +10.5       +10.5       +10.6
hold, SS (ps)                      --          +30.3       --          +25.8
setup, shift, SS (ns)              +5.41       +5.42       +5.40       +5.40
clock transition, SS (ps, check)   53.7        52.0        51.1        50.9
insertion, core, SS (ps, check)    250.4       247.1       246.2       239.5
skew with SRAM pins, SS (ps)       52.8        52.6        42.6        45.9
SRAM clock lead, SS (ps, check)    40.6        38.7        34.4        34.7
SRAM clock lead, FF (ps, check)    18.1        17.4        13.0        10.4
power, workload (mW)               54.3        54.0        54.6        54.3
leakage, TT (mW)                   1.082       1.073       1.103       1.072
static drop, worst rail            0.67%       0.67%       0.71%       0.71%
=================================  ==========  ==========  ==========  ==========

Release 1.0's hold at SS was not recorded. Its leakage comes from ``signoff
run --only power`` on its layouts rebuilt here, whose power equals the
record's. Coverage (100% of lines, 98.7% of branches), the mutant scores (30
of 30, 19 of 20 in control), the bench rates and the latency are those of
record, since the RTL and the bench are unchanged. DRC markers beyond a
stock block and router violations are 0 in both.

The area by cause before and after, and each fix with its figures, are in
the run record Cell area by cause. In short, the flop tree went from 239.5
to 109.1 um2 (base) and from 246.5 to 118.6 um2 (revision), and the hold
buffers from 41.5 to 28.5 um2 and from 69.6 to 40.2 um2.

Chip-level timing
-----------------

``make check-chip-timing`` on the committed views of both revisions,
worst slacks in ps (Chip-level timing of the released views, which gives
every class)::

   base ss: tokens in +171.78 / +82.11, control in +257.84 / +86.33, control out +381.23 / +59.90
   base ff: tokens in +305.05 / +37.70, stream out +330.68 / +28.97, control out +590.59 / +24.61
   strip ss: tokens in +169.46 / +86.13, control in +240.67 / +83.88, control out +365.97 / +56.26
   strip ff: tokens in +304.35 / +39.93, stream out +339.54 / +22.91, control out +596.22 / +21.21
   chip timing PASS (base, strip at ss, ff)

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each revision,
over both modes. The release build was not kept, so a checkout of 70cc7d5
was built again with ``make layout`` (the same DEF checksums as below) and
``signoff run --only slack`` read the paths, which
``flow/path_excerpt.py`` picks with their largest stages::

   base
   worst setup at SS, mode func: +50.6 ps
     from u_stage.present[10]$_SDFF_PP0_
     to   clockgate$_9
     25 stages, 696.9 ps; the largest:
         59.9 ps  u_stage.present[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         39.7 ps  _28054_/Y (AO32x1_ASAP7_75t_L)
         38.9 ps  _28146_/Y (OA332x1_ASAP7_75t_L)
         37.8 ps  _27754_/Y (OR4x1_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.5 ps
     from u_stage.word_data[45]$_DFFE_PP_
     to   u_stage.present[5]$_SDFF_PP0_
     1 stages, 32.7 ps; the largest:
         32.7 ps  u_stage.word_data[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   revision
   worst setup at SS, mode func: +48.4 ps
     from u_copy_seq.split_valid$_SDFFE_PP0P_
     to   u_copy_seq.offset[15]$_SDFF_PP0_
     27 stages, 771.7 ps; the largest:
         88.8 ps  u_copy_seq.split_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         50.4 ps  _36052_/Y (OR4x2_ASAP7_75t_SL)
         48.1 ps  _28526_/Y (OA211x2_ASAP7_75t_SL)
         45.1 ps  _36029_/Y (AO32x2_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.6 ps
     from u_out.out_tdata[71]$_SDFFE_PP0P_
     to   g_bank[2].u_bank.write_data_q[9]$_DFFE_PP_
     1 stages, 32.9 ps; the largest:
         32.9 ps  u_out.out_tdata[71]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)

The stage delays exclude the clock paths, which the slack counts too. The
worst setup paths are the staging register's arithmetic in the base and the
copy sequencer's offset in the revision, both far from the read path from
the banks. Both worst hold paths have a single stage, a register straight
into a register.

Checksums
---------

Both layouts changed against Release 1.0, because the flow changed: the
flop tree's leaf aim, the hold cells, the port buffers and the last hold
round at the fast corner alone. The clean run's files equal those of the
trial build byte for byte:

=================  ================================================================
File               SHA-256
=================  ================================================================
base DEF           ``3c3b3540c146a0340a945908f0d03df4a71381deaa1ab72c129d2fa87af1b581``
base GDS           ``daec4286e6ff57703e3e3ec2656c78e6b24ea5024b5e01637f4f0be9c787daae``
revision DEF       ``29f1b7ce7513351abbfd416a5ff5aa952b443cfb394ac2a81b1ab95bdfa8445b``
revision GDS       ``732942d794764024003d52487fecce63271c7f36a55106cd6226a4061caa3ba4``
=================  ================================================================

Release 1.0's base was ``11e26963...9351`` (DEF) and ``9bf00fdd...6dae``
(GDS), and its revision ``9329c14e...5e6c`` and ``b3acd8f3...08e2``.

Release 1.0 still builds
------------------------

A clean checkout of commit 2d21f56 with an empty ``build/`` ran ``make
layout handoff`` in 13 min 22 s. Its DEF and GDS equal Release 1.0's
checksums above, and its hand-off views equal that commit's ``release/``
folder, 8 of 8 files in each revision.

What was not run
----------------

* ``make model`` (the Murphi models), ``make sim`` (the bench in the
  simulator) and ``make mutant-proofs`` are outside ``make signoff``. The
  RTL, the bench and the models are unchanged since Release 1.0, and none of
  them reads the layout.
* The chip-level timing covers SS and FF. The TT views, the shift mode, for
  which no view is released, and the chip's wiring were not timed.
* The revision's scan chain order was not changed, since its netlist is
  frozen, so its scan links keep 169 hold buffers.
* Power recovery by ``repair_timing -recover_power`` was tried on Release
  1.0's routed base only, where it changed nothing.
