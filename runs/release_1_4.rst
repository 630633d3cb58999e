Release 1.4
===========

Release 1.4 recovers the leakage of the 1.25 GHz grade. Its release run is
one whole ``make -j2 signoff`` from a clean checkout of the release commit
6694661 beside the locked limits, with ``build/`` an empty link to a cache
folder (107 GB free before it) and the flow's pinned 8 threads, followed by
``signoff run --record`` and then ``signoff run --release`` of each of the
four configurations on the same build.

The first release build
-----------------------

A first whole run, from a clean checkout of commit 654c3d5, ended after 57
min 2 s with exit status 2 (make's error 1 on the target). All four
configurations gave SIGNOFF PASS (32, 32, 31 and 32 passed), and every own
check passed but two:

- ``make GRADE=1250 check-liberty``: the listed miss, on the recovered
  base's SS and TT views (+15.45 and +9.93 ps).
- ``make GRADE=1250 check-chip-timing``: the revision's views failed at SS,
  control inputs -6.46 ps at ``csr_awaddr[7]`` (16 pins) and ``out_tready``
  -0.60 ps. The recovery had taken every port path down to its 20.5 ps
  floor, and the chip reads the ports up to 27 ps below the block's own
  slack. This was a fault of the design, not of the run: commit e5f96b6
  keeps 50 ps on the paths from and to the budgeted ports (run record
  Leakage recovery of the 1.25 GHz grade), and the whole run was made again.

The run
-------

1. ``make -j2 signoff`` at 6694661: 84 min 52 s (synthesis of both grades,
   the layouts of both grades and revisions with the leakage recovery, the
   hand-off views, every own check of both grades, the four sign-off runs,
   Release 1.2's and Release 1.3's checksums, the SRAM model check and the
   four-state run). Exit status 2 (make's error 1 on the target), from the listed miss of the grade's Liberty check alone.
2. ``signoff lock``: LOCK PASS (0 of 7 locked files missing or changed, 0 pending rows off the locked list).
3. ``signoff run --record`` and then ``signoff run --release`` on each
   configuration, on the same build, each configuration's pair started once
   step 1 had signed it off, so that they ran beside the rest of step 1.

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 14 min 0 s
on commit 654c3d5, which differs from the release commit in the recovery's
port floor, the rebuilt views and documents, none of which CI builds.

Verdicts
--------

The last lines of the four runs of ``make signoff`` (step 1), of the
``--record`` runs and of the ``--release`` runs (step 3), all on the release
build::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_1250_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels

Each run's ``lock`` check passed, and ``signoff lock`` gave LOCK PASS:
``tb/`` equals the locked bench and every configuration includes its
locked limits. In step 1, ``rebuilt`` found the committed views equal to
those just built, 8 of 8 in each configuration; ``faults`` passed with 11,
4, 2 and 1 planted faults; ``frozen`` passed in ``mataro_hb``,
``mataro_hb_strip`` and ``mataro_hb_1250_strip`` (the grade's base freezes
nothing); ``record`` passed 19 of 19 in each against the committed
``runs/signoff.csv``. The ``--record`` runs renewed ``runs/signoff.csv``:
the 1.125 GHz rows did not change, and the grade's rows changed in setup,
hold and power alone (base +24.0 to +20.4 ps, 60.37 to 59.89 mW; revision
+24.5 to +20.6 ps, 60.45 to 60.15 mW). The ``--release`` runs compared with
the renewed record. Coverage read 100% of lines and branches, and the
default draw of mutants 30 of 30 and 19 of 20 in control in each
configuration (survivor 99, as before). The pairs of runs in step 3 took
8 to 26 minutes each beside step 1.

Own checks
----------

From ``make signoff`` (step 1):

==============================  ===========================  ===========================
Check                           1.125 GHz (Release 1.2)      1.25 GHz
==============================  ===========================  ===========================
floorplan and layout            0 failed; utilization 48.60  0 failed; 48.64 and 54.44%
                                and 54.19% routed; SLVT      routed; SLVT 10.6% and 6.6%
                                2.3% and 2.7%
clock, every corner and mode    0 failed; worst transition   0 failed; worst transition
                                51.1 and 50.8 ps (SS); lead  53.8 and 50.9 ps (SS); lead
                                at FF 16.7 and 17.0 ps       36.2 and 37.9 ps at SS (band
                                                             35 to 39), 16.1 and 16.5 ps
                                                             at FF (band 10 to 20)
scan shift                      8 chains, PASS in each       8 chains, PASS in each
pins                            0 of 397 differ              0 of 397 differ
control paths                   65 in, 42 out, 0 failures    65 in, 42 out, 0 failures
Liberty views                   six views, 0 failed          **two of six failed**: base
                                                             SS +14.73 and TT +10.30 ps
                                                             (setup of csr_awaddr[9]);
                                                             revision SS +7.62 ps passes
chip-level timing               SS and FF, PASS              SS and FF at 0.800 ns, PASS
recovery (DEF comparison)       (not applicable)             masters alone, 15,497 and
                                                             13,867 changed; fails on a
                                                             moved cell
input ports' hold, checked      (not applicable)             nothing to pad in either
                                                             mode
Release 1.2's checksums         8 of 8 files OK              (not applicable)
Release 1.3's input DEFs        (not applicable)             2 of 2 files OK
SRAM model                      6 ports match                (shared)
four-state run                  no unknown control output    (shared)
                                in 369 cycles
==============================  ===========================  ===========================

Figures of the 1.25 GHz grade
-----------------------------

Sign-off figures of step 1; the clock figures and utilization come from the
own checks, the cells and their leakage from ``make vt-census`` on the same
layouts (every input state equally likely; the macros' typical view at
every corner).

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             Base 1.2    Base 1.3    Base 1.4    Rev. 1.2    Rev. 1.3    Rev. 1.4
=================================  ==========  ==========  ==========  ==========  ==========  ==========
core clock                         1.125 GHz   1.25 GHz    1.25 GHz    1.125 GHz   1.25 GHz    1.25 GHz
SLVT / LVT / RVT logic cells       --          9,934 /     3,127 /     --          4,908 /     1,989 /
                                               13,809 /    9,901 /                 19,161 /    10,463 /
                                               4,430       15,145                  4,417       16,034
SLVT share (check)                 2.3%        33.6%       10.6%       2.7%        16.4%       6.6%
cell leakage, TT (mW)              0.0385      0.1199      0.0506      0.0406      0.0806      0.0413
cell leakage, SS 100 C (mW)        0.3552      0.8455      0.3965      0.3693      0.6119      0.3393
macros' leakage, every corner      1.031       1.031       1.031       1.031       1.031       1.031
power, workload, TT (mW)           54.2        60.4        59.9        54.0        60.4        60.2
leakage in the power check (mW)    1.072       1.158       1.086       1.074       1.119       1.076
setup, SS (ps)                     +51.8       +24.0       +20.4       +26.3       +24.5       +20.6
hold, FF, both modes (ps)          +10.6       +10.5       +10.6       +10.6       +10.6       +10.5
hold, SS (ps)                      +30.6       +29.9       +29.8       +25.9       +25.6       +25.5
setup, shift, SS (ns)              +5.39       +5.51       +5.37       +5.38       +5.49       +5.37
insertion, core, SS (ps, check)    251.0       252.0       252.0       255.7       267.5       267.5
skew with SRAM pins, SS (ps)       51.2        47.5        47.5        48.6        58.8        58.8
clock transition, SS (ps, check)   51.1        53.8        53.8        50.8        50.9        50.9
SRAM clock lead, SS (ps, check)    38.8        36.3        36.2        38.4        38.0        37.9
SRAM clock lead, FF (ps, check)    16.7        16.2        16.1        17.0        16.5        16.5
utilization, routed (check)        48.60%      48.64%      48.64%      54.19%      54.44%      54.44%
static drop, worst rail            0.67%       0.74%       0.74%       0.71%       0.79%       0.79%
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The 1.2 and 1.3 columns come from their release records, the cells and cell
leakage of 1.2 and 1.3 from ``make vt-census`` on their layouts rebuilt
with their records' checksums (1.2: the final layouts; 1.3: the recovery's
input). The clock tree is untouched: the lead moved by 0.1 ps with the
swapped flops' clock pins. The power check weighs the state-dependent
leakage by the workload's activity and reads the recovered cells at 0.054
and 0.045 mW where the census reads 0.051 and 0.041 mW. Sign-off's
transition check passes and names 288.5 ps (base) and 279.5 ps
(revision), the data pins nearest their own limits. The worst data
transitions are 326.0 and 324.6 ps at SS on two XNOR outputs that the kit
limits to 4000 ps, over 320 ps (run record Transitions read by the flow and
by sign-off, which Release 1.5 added).

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each grade and
revision, over both modes, read from the timing folders of step 1 by
``flow/path_excerpt.py`` with their largest stages::

   1.125 GHz: Release 1.2's paths of its own record, unchanged
     (+51.8 and +26.3 ps from u_stage.pending[3], hold +10.6 ps)
   1.25 GHz base
   worst setup at SS, mode func: +20.4 ps
     from u_near_buf.lower_q[0]$_DFF_P_
     to   u_near_buf.ring_data[695]$_DFFE_PP_
     14 stages, 697.6 ps; the largest:
         94.4 ps  _42443_/Y (OA332x1_ASAP7_75t_R)
         75.6 ps  _40474_/Y (OA332x1_ASAP7_75t_R)
         69.8 ps  u_near_buf.lower_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         69.1 ps  _45037_/Y (AO32x1_ASAP7_75t_L)
   worst hold at FF, mode func: +10.6 ps
     from u_copy_seq.literal_data[12]$_DFFE_PP_
     to   u_copy_seq.literal_data[1]$_DFFE_PP_
     1 stages, 29.5 ps; the largest:
         29.5 ps  u_copy_seq.literal_data[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   1.25 GHz revision
   worst setup at SS, mode func: +20.6 ps
     from u_near_buf.lower_q[3]$_DFF_P_
     to   u_near_buf.ring_data[1024]$_DFFE_PP_
     14 stages, 713.3 ps; the largest:
         73.3 ps  _44430_/Y (AO32x1_ASAP7_75t_R)
         73.0 ps  u_near_buf.lower_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         66.2 ps  rebuffer3864/Y (BUFx3_ASAP7_75t_L)
         55.0 ps  _39205_/Y (AND4x2_ASAP7_75t_L)
   worst hold at FF, mode func: +10.5 ps
     from g_bank[4].u_bank.address_q[9]$_DFF_P_
     to   g_bank[5].u_bank.address_q[9]$_DFF_P_
     1 stages, 35.0 ps; the largest:
         35.0 ps  g_bank[4].u_bank.address_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The recovered grade's worst setup paths now run through the near buffer's
ring select, with RVT cells among their largest stages: the recovery took
every path it could down to the floor, so the worst path is one of many
near +20.5 ps rather than the clock-gate enables of Release 1.3.

Chip-level timing
-----------------

``make GRADE=1250 check-chip-timing`` on the committed views of the grade,
at 0.800 ns, worst slacks in ps, setup / hold::

   base ss:  tokens in +34.54 / +117.51, stream ready +19.60 / +114.40, control in +28.81 / +110.37, control out +155.93 / +65.37
   base ff:  tokens in +188.76 / +50.65, stream ready +157.14 / +49.85, control in +344.36 / +47.81, control out +409.73 / +27.67
   strip ss: tokens in +37.94 / +113.39, stream ready +3.91 / +100.19, control in +23.25 / +121.50, control out +217.98 / +61.79
   strip ff: tokens in +193.80 / +48.55, stream ready +143.59 / +45.39, control in +336.11 / +53.19, control out +450.55 / +25.28
   chip timing PASS (base, strip at ss, ff)

Against Release 1.3 (base / revision at SS), tokens in fell from +43.3 /
+64.7 to +34.5 / +37.9 ps and control in from +164.4 / +144.0 to +28.8 /
+23.3 ps: the recovery spends the port paths' slack down to 50 ps in the
block. The revision's ``out_tready`` is the least, +3.9 ps, on a path that
had 26.5 ps in the block in Release 1.3 and keeps 25.8 ps.

Checksums
---------

The grade's files of the release build equal those of the build before the
release byte for byte:

======================  ================================================================
File                    SHA-256
======================  ================================================================
1.25 GHz base, DEF      ``d1b25800d49ce96fdb24181e817e74f75c91be4fe4b56c9b8d9600a19d8bce33``
1.25 GHz base, GDS      ``6f29353a9f07cfb772ba3d5646121b0f1a59c763931fd9b6774d9390622a9627``
1.25 GHz revision, DEF  ``3e6bc781b2e81ed54b5dfa44cd0f7c640762a5a45e77ba74fa8e6eab04bdca39``
1.25 GHz revision, GDS  ``e35def89eb27e5e87adb674a94f4c0e17a2c9583da27174cf1423fed418f51e9``
======================  ================================================================

Release 1.3's final DEF of the grade, the recovery's input, rebuilt in step
1 (``9_ports_shift.def``, ``make check-release-1-3``): ``4fabb33d`` (base) and
``67b1df2b`` (revision), equal to its record. Release 1.2's base-layer and
final DEF and GDS, rebuilt in step 1 (``make check-release-1-2``): 8 of 8 files equal its record
(``release/release_1_2.sha256``), ``c86567b1``, ``249b48b9``, ``1e6c8d54``,
``460114ab`` (base) and ``0a31fb1c``, ``926b337f``, ``eec89352``,
``130279dc`` (revision).

What was not run
----------------

* ``make model``, ``make sim`` and ``make mutant-proofs`` are outside
  ``make signoff`` and were not run; the RTL and bench are Release 1.3's.
* The chip-level timing covers SS and FF; TT and the shift mode were not
  timed at the chip.
* The leakage recovery and the Vt census time no typical corner for setup
  or hold; the census gives the typical corner's leakage only.
* ``make liberty-writer-case`` is outside ``make signoff``; it was run
  before the release and failed as recorded (+11.44 ps).
