Release 1.5
===========

Release 1.5 adds the narrow derivative ``mataro_hb_narrow``. Its release run
is one whole ``make -j2 signoff`` from a clean checkout of the release
commit bc351d8 beside the locked limits, with ``build/`` an empty link to a
cache folder (98 GB free before it) and the flow's pinned 8 threads,
followed by ``signoff run --record`` and ``signoff run --release`` of each of
the five configurations on the same build.

The run
-------

1. ``make -j2 signoff`` at bc351d8: 113 min 18 s (synthesis of both grades,
   the layouts of both grades and revisions and of the derivative, the
   hand-off views, every own check, the five sign-off runs, Release 1.2's,
   Release 1.3's and Release 1.4's checksums, the SRAM model check and the
   four-state run). Exit status 2 (make's error 1 on the target), from the
   listed misses alone: the transition check on both grades, the Liberty
   check of the 1.25 GHz base and of the derivative.
2. ``signoff lock``: LOCK PASS (0 of 8 locked files missing or changed, 0 pending rows off the locked list).
3. ``signoff run --record`` and ``signoff run --release`` on each
   configuration, on the same build, each started once step 1 had signed
   that configuration off, so that they ran beside the rest of step 1, the
   record runs one after another and the release runs one after another.

CI (``.ci/run`` on a clean clone of bc351d8 with an empty HOME, at a lower
priority beside step 1) passed in 17 min 12 s.

Verdicts
--------

The last lines of the five runs of ``make signoff`` (step 1), of the
``--record`` runs and of the ``--release`` runs (step 3), all on the release
build::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_narrow: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_1250_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mataro_hb_narrow: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_narrow: 31 passed; not applicable: frozen, antenna, levels

The first ``--release`` run of ``mataro_hb_1250`` ended with ERROR in its
routing check (``openroad exited with -9``): the kernel's out-of-memory
killer ended the router, at a time when four runs shared the machine's 47
GB. That was a fault of the run, not of the design, and it came after step
1, whose own run of the same configuration had passed its routing check. The
``--release`` run of that configuration was made again alone, and its line
is the one above. The ``--record`` runs left ``runs/signoff.csv`` exactly as
committed: every figure of the five configurations reproduced.

Own checks
----------

Every own check of ``make signoff`` ran, and every one passed but the
listed misses (Mataro-HB design review, section Listed misses):

- ``check-transitions``: fails on the four released layouts (1.125 GHz base
  2 pins, revision 4 pins, 1.25 GHz base 8 pins, revision 12 pins over 320
  ps in the cells' measure, macro data inputs and on the 1.25 GHz grade two
  XNOR outputs); passes on the derivative (265.5 ps).
- ``check-liberty``: fails on the 1.25 GHz base's SS and TT views (+14.73
  and +10.30 ps at ``csr_awaddr[9]``) and on the derivative's SS and TT views
  (+15.35 ps at ``csr_awaddr[7]``, +8.33 ps at ``csr_awaddr[6]``); the other
  eight views pass.

Passed: the floorplan and routed-layout checks of all five layouts (the
derivative's 15 items, die width 95.85 um, 736 macro pins on track), the
clock check at every corner and mode, the scan shift through 8 chains of
each final netlist, the pin checks (0 of 397 pins differ; the derivative's
order equals Release 1.2's base on every edge), the control paths, the
chip-level timing of the views at SS and FF for all five, the recovery
check of the 1.25 GHz grade (masters alone changed; the comparison fails on
a copy with one cell moved), Release 1.2's 8, Release 1.3's 2 and Release
1.4's 4 checksums, the SRAM model check and the four-state run (no unknown
control output in 369 cycles).

The derivative beside the 1.125 GHz base
-----------------------------------------

Sign-off's figures of step 1 (setup, hold, power, IR drop), the clock check
(insertion, skew, transition, lead), the floorplan check and the Vt census,
on the release build. The base's are Release 1.2's layouts, rebuilt with
their record's checksums.

==========================================  ==================  ==================
Figure                                      1.125 GHz base      Narrow
==========================================  ==================  ==================
setup at SS, functional                     +51.8 ps            +54.9 ps
hold at FF, both modes                      +10.6 ps            +10.4 ps
hold at SS                                  +30.6 ps            +30.0 ps
setup in scan shift at SS                   +5.39 ns            +5.42 ns
core / control insertion at SS              251.0 / 244.3 ps    340.5 / 335.7 ps
skew with the SRAM pins at SS               51.2 ps             67.8 ps
clock transition, worst, SS                 51.1 ps             51.9 ps
SRAM clock lead at FF                       16.7 ps             16.1 ps
routed utilization                          48.6%               49.1%
die                                         187.488 x 223.560   95.850 x 443.340
                                            um, 41,914.8 um2    um, 42,494.1 um2
cells placed (in synthesis)                 29,638 (26,363)     30,237 (26,363)
SLVT share of cells                         2.3%                2.0%
power on the workload (leakage)             54.2 mW (1.07)      53.95 mW (1.07)
static drop, worst rail                     0.67%               1.15%
chip-level timing of the views, SS / FF     met                 met
==========================================  ==================  ==================

Worst paths of the derivative, from sign-off's reports of step 1
(``python3 flow/path_excerpt.py build/signoff/mataro_hb_narrow/timing``)::

   worst setup at SS, mode func: +54.9 ps
     from u_stage.decode_start[1]$_DFFE_PP_
     to   clockgate$_4
     22 stages, 681.5 ps; the largest:
         65.7 ps  u_stage.decode_start[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         45.9 ps  _28288_/Y (XOR2x2_ASAP7_75t_L)
         44.0 ps  _28422_/Y (OR4x1_ASAP7_75t_L)
         40.4 ps  _28421_/Y (AND2x2_ASAP7_75t_L)
   worst hold at FF, mode shift: +10.4 ps
     from tok_data[75]
     to   u_tok_in.skid_token[75]$_DFFE_PP_
     3 stages, 51.0 ps; the largest:
         36.5 ps  hold4755/Y (HB4xp67_ASAP7_75t_L)
         12.9 ps  input2816/Y (BUFx2_ASAP7_75t_L)

Checksums
---------

SHA-256 of the files that step 1 built:

==============================  ====================================================================
File                            SHA-256
==============================  ====================================================================
narrow, final DEF               ``732d79f9b39efb4cf060c8712bc9be421c194e4ccc094fe327460a3501822064``
narrow, final GDS               ``29106f441918ddeaa3ea36eefbcb5f39af1c36ae436661ba8662038da94b9b7a``
==============================  ====================================================================

They equal the files of the build that the derivative's figures above and
its sign-off record came from. ``sha256sum -c`` passed on every line of
``release/release_1_2.sha256`` (Release 1.2's base-layer and final DEF and
GDS of both revisions), ``release/release_1_3_input.sha256`` (the
recovery's input, ``4fabb33d`` and ``67b1df2b``) and
``release/release_1_4.sha256`` (``d1b25800`` and ``6f29353a``, base;
``3e6bc781`` and ``e35def89``, revision).

What was not run
----------------

- The typical corner's timing, which no limit asks for, beyond the clock
  check's and the Liberty views'.
- LVS with a device deck, which the kit does not have (sign-off traces the
  GDS's metal to the cells' pins), and antennas, for which the kit has no
  rules.
- A leakage recovery of the derivative or of the 1.125 GHz grade, and an ECO
  on the derivative's routed layout; neither was asked for.
- The routed layouts of earlier releases were not changed, so their listed
  transition and Liberty misses stay.
