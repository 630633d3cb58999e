Release 1.3
===========

Release 1.3 adds the 1.25 GHz grade of both revisions beside Release 1.2's
1.125 GHz grade. Its release run started from a clean checkout of commit
725d605 beside the locked limits, with ``build/`` an empty link to a cache
folder, at the flow's pinned 8 threads, and went on, on the same build, at
commit 46a1f89, which mends the one fault that the run found (below).

The run
-------

1. ``make signoff`` at 725d605: 58 min 24 s (synthesis of the 1.125 GHz
   grade, the layouts of both grades and revisions, the hand-off views,
   every own check of both grades, the four sign-off runs, Release 1.2's
   checksums, the SRAM model check and the four-state run). It ended with
   exit status 2 (make's error 1 on the target), for three causes:

   * ``mataro_hb``: SIGNOFF FAIL, 31 passed, ``faults`` errored on all 11
     planted faults because the disk filled while the project was copied for
     them (scratch layouts of the closure work took the space; they were
     removed). The later runs of the same configuration passed ``faults``,
     11 of 11.
   * ``mataro_hb_1250`` and ``mataro_hb_1250_strip``: SIGNOFF FAIL, 27 and
     28 passed; ``size``, ``equiv`` and one ``gatesim`` item errored because
     the grade's synthesis, sign-off's ``files.synth``, was never built:
     ``make signoff`` asked for it only through the 1.125 GHz grade's metal
     change. Commit 46a1f89 makes each grade's sign-off depend on its
     synthesis; on the same build ``make GRADE=1250 synth`` (6 s) then wrote
     a netlist equal byte for byte to the one built before the release.
     ``record`` also failed there, since without a synthesis it measured no
     ``synth_cells``.
   * ``make GRADE=1250 check-liberty``: the known miss, three of the grade's
     six views (run record Setup of the 1.25 GHz grade's views at the
     AXI4-Lite inputs).

   ``mataro_hb_strip`` gave SIGNOFF PASS, 32 passed.

2. ``signoff lock`` at 46a1f89: LOCK PASS.
3. ``signoff run --record`` on the four configurations at 46a1f89, then
   ``signoff run --release`` on the four, two or three side by side, on the
   same build. The layouts, views and netlists are those of step 1: the
   commit changed a dependency of the Makefile alone.

CI (``.ci/run`` on a clean clone of 725d605 with an empty HOME) passed in 11
min 42 s beside step 1.

Verdicts
--------

The last lines of the ``--record`` runs and of the ``--release`` runs, at
46a1f89 on the release build::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_1250_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels

``signoff lock`` gave LOCK PASS, and every run's ``lock`` check passed: the
grade's configurations include the locked ``mataro_hb_1250.limits.toml``,
and ``tb/`` equals the locked bench. ``rebuilt`` found the committed views
equal to those just built, 8 of 8 in each of the four configurations.
``faults`` passed with 11 planted faults in ``mataro_hb``, 4 in
``mataro_hb_strip``, 2 in ``mataro_hb_1250`` (the grade's SRAM clock lead
band, the views' own constraints) and 1 in ``mataro_hb_1250_strip`` (the
routed utilization). ``frozen`` passed in ``mataro_hb`` and
``mataro_hb_strip`` against each revision's base-layer DEF, and in
``mataro_hb_1250_strip`` against the grade's base (ports, logic, pins, pin
order); the grade's base freezes nothing. The ``--record`` runs renewed
``runs/signoff.csv`` with all four configurations, and the ``--release`` runs
compared against it. The design and bench checks passed in all four
configurations with the locked bench, and coverage read 100% of lines and
branches and the default draw of mutants 30 of 30 and 19 of 20 in control
in each (survivor 99, as before).

Own checks
----------

From ``make signoff`` (step 1):

==============================  ===========================  ===========================
Check                           1.125 GHz (Release 1.2)      1.25 GHz
==============================  ===========================  ===========================
floorplan and layout            0 failed; utilization 48.60  0 failed; 48.64 and 54.44%
                                and 54.19% routed; SLVT      routed; SLVT 33.6% and 16.4%
                                2.3% and 2.7%
clock, every corner and mode    0 failed; worst transition   0 failed; worst transition
                                51.1 and 50.8 ps (SS); lead  53.8 and 50.9 ps (SS); lead
                                at FF 16.7 and 17.0 ps       36.3 and 38.0 ps at SS (band
                                                             35 to 39), 16.2 and 16.5 ps
                                                             at FF (band 10 to 20)
scan shift                      8 chains, PASS in each       8 chains, PASS in each
pins                            0 of 397 differ, 3 of 3      0 of 397 differ against
                                comparisons                  Release 1.2's pin files
control paths                   65 in, 42 out on ctl_clk,    the same, 0 failures
                                0 failures
Liberty views                   six views, 0 failed          **three of six failed**
                                                             (setup of csr_awaddr: base
                                                             SS +15.86, TT +10.45,
                                                             revision SS +8.02 ps)
chip-level timing               SS and FF, PASS              SS and FF at 0.800 ns, PASS
Release 1.2's checksums         8 of 8 files OK              (not applicable)
SRAM model                      6 ports match                (shared)
four-state run                  no unknown control output    (shared)
                                in 369 cycles
==============================  ===========================  ===========================

Figures of the 1.25 GHz grade against Release 1.2
-------------------------------------------------

Sign-off figures of step 1 (the same layouts as the later runs); the clock
figures and utilization come from the own checks.

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.2   Base, 1.25  Rev., 1.2   Rev., 1.25
=================================  ==========  ==========  ==========  ==========
core clock                         1.125 GHz   1.25 GHz    1.125 GHz   1.25 GHz
cells in the synthesis             26,363      26,020      26,363      26,020
placed cells                       29,638      29,591      29,838      29,917
utilization, routed (check)        48.60%      48.64%      54.19%      54.44%
SLVT share (check)                 2.3%        33.6%       2.7%        16.4%
setup, SS (ps)                     +51.8       +24.0       +26.3       +24.5
hold, FF, both modes (ps)          +10.6       +10.5       +10.6       +10.6
hold, SS (ps)                      +30.6       +29.9       +25.9       +25.6
setup, shift, SS (ns)              +5.39       +5.51       +5.38       +5.49
insertion, core, SS (ps, check)    251.0       252.0       255.7       267.5
skew with SRAM pins, SS (ps)       51.2        47.5        48.6        58.8
clock transition, SS (ps, check)   51.1        53.8        50.8        50.9
SRAM clock lead, SS (ps, check)    38.8        36.3        38.4        38.0
SRAM clock lead, FF (ps, check)    16.7        16.2        17.0        16.5
power, workload (mW)               54.2        60.4        54.0        60.4
leakage, TT (mW)                   1.072       1.158       1.074       1.119
static drop, worst rail            0.67%       0.74%       0.71%       0.79%
=================================  ==========  ==========  ==========  ==========

The grade's workload runs at 0.800 ns, and its macros carry 2.23 mW each
(2.0 mW at 1.125 GHz). Its leakage is 8% and 4% above Release 1.2's, by its
SLVT cells.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each grade and
revision, over both modes, read from the timing folders of step 1 by
``flow/path_excerpt.py`` with their largest stages. Release 1.2's are those
of its own record, unchanged (+51.8 and +26.3 ps from ``u_stage.pending[3]``,
+10.6 ps hold)::

   1.25 GHz base
   worst setup at SS, mode func: +24.0 ps
     from u_stage.present[9]$_SDFF_PP0_
     to   clockgate$_3
     20 stages, 621.9 ps; the largest:
         84.2 ps  u_stage.present[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         45.5 ps  _26901_/Y (AND5x1_ASAP7_75t_SL)
         40.2 ps  _28679_/Y (OR4x1_ASAP7_75t_SL)
         39.1 ps  _29440_/Y (AO31x2_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.5 ps
     from u_stage.hold_slot[3]$_DFFE_PP_
     to   u_stage.hold_slot[0]$_DFFE_PP_
     1 stages, 30.9 ps; the largest:
         30.9 ps  u_stage.hold_slot[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   1.25 GHz revision
   worst setup at SS, mode func: +24.5 ps
     from u_stage.present[19]$_SDFF_PP0_
     to   clockgate$_3
     20 stages, 623.4 ps; the largest:
         71.9 ps  u_stage.present[19]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         51.3 ps  _26883_/Y (OR5x1_ASAP7_75t_SL)
         44.4 ps  _29326_/Y (OR3x2_ASAP7_75t_SL)
         39.5 ps  _28835_/Y (AO33x2_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.6 ps
     from u_copy_seq.match_rotate[4]$_DFFE_PP_
     to   u_copy_seq.match_dist[3]$_DFFE_PP_
     1 stages, 28.6 ps; the largest:
         28.6 ps  u_copy_seq.match_rotate[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)

The grade's worst setup paths run from the staging register's ``present``
flags into the enable of a clock gate, 20 stages in SLVT for the most part;
its worst hold paths are single-stage register links at the hold round's
aim.

Chip-level timing
-----------------

``make GRADE=1250 check-chip-timing`` on the committed views of the grade,
at 0.800 ns, worst slacks in ps, setup / hold::

   base ss:  tokens in +43.33 / +98.11, stream out +167.31 / +55.63, control in +164.35 / +95.71, control out +243.42 / +56.90
   base ff:  tokens in +191.70 / +44.64, stream out +246.23 / +24.63, control in +389.15 / +43.94, control out +434.83 / +25.16
   strip ss: tokens in +64.71 / +89.87, stream out +173.57 / +44.71, control in +144.04 / +93.78, control out +314.59 / +53.32
   strip ff: tokens in +203.37 / +42.58, stream out +249.48 / +19.14, control in +375.58 / +44.11, control out +480.00 / +21.55
   chip timing PASS (base, strip at ss, ff)

Checksums
---------

The grade's files of the release build equal those of the build before the
release byte for byte:

======================  ================================================================
File                    SHA-256
======================  ================================================================
1.25 GHz base, DEF      ``4fabb33de21d1b0786a3f1f07c23eb6f829a54b7d83f43c7e64b837a58266a4e``
1.25 GHz base, GDS      ``c7be821524a1ea2d390222069d316fb2dbbcc91a52bfc42dff11b74e01e0c7f5``
1.25 GHz revision, DEF  ``67b1df2b691edea0c2aa156d5bcf3b00d12edd0c2a031ac35d9ba32b9f1dbf8a``
1.25 GHz revision, GDS  ``d99322d9215ef6ccfe46b2a66b26ab30609c7917c4c64eae735c34b598077cd3``
======================  ================================================================

Release 1.2's base-layer and final DEF and GDS, rebuilt from main in step 1,
equal its record (``make check-release-1-2``, ``release/release_1_2.sha256``):
8 of 8 files, ``c86567b1``, ``249b48b9``, ``1e6c8d54``, ``460114ab`` (base)
and ``0a31fb1c``, ``926b337f``, ``eec89352``, ``130279dc`` (revision).

What was not run
----------------

* ``make signoff`` was not run again whole after commit 46a1f89; the
  sign-off verdicts of the grade come from the ``--record`` and
  ``--release`` runs on the same build.
* ``make model``, ``make sim`` and ``make mutant-proofs`` are outside
  ``make signoff`` and were not run; the RTL and bench are Release 1.2's.
  Further draws of mutants (``--seed``) were not run on the grade: no RTL
  changed, and the grade's configurations draw the same mutants from the
  same RTL and bench as Release 1.2's.
* The chip-level timing covers SS and FF; TT and the shift mode were not
  timed at the chip.
* ``make metal-taps`` ran on Release 1.2's layouts before the release, not
  in this run.
