Release 1.6
===========

Release 1.6 mends the POISON event against a core reset, times ``scan_en``
in scan shift, and lays all five configurations out again from netlists of
record of the changed RTL (run record Layouts of Release 1.6). Its release
commit is 18e05d2. The release run is a clean clone of the repository with
``build/`` an empty link to a cache folder and the flow's pinned 8 threads.
The clone was made at 176389f, the release commit's parent, and the
synthesis and layouts were started there. It was fast-forwarded to 18e05d2
before the sign-off runs. The release commit changes documents and
``runs/signoff.csv`` alone, none of which a stage of the flow reads, and no
stage was made again.

The run
-------

1. ``make synth`` and ``make GRADE=1250 synth``, then ``make -j2 GRADE=1125
   layout`` beside ``make narrow-layout``, then ``make -j2 GRADE=1250
   layout``: 17 min 49 s from the empty build to the last GDS, beside
   sign-off runs on another build. Every final DEF equals the DEF of the
   build that the sign-off record came from (checksums below).
2. The own checks of ``make signoff``, one make target at a time, for each
   grade (``release-views``, ``check-layout``, ``check-clock``,
   ``check-scan``, ``check-pins``, ``check-control-paths``,
   ``check-liberty``, ``check-chip-timing``, ``check-transitions``,
   ``vt-census``, and on the 1.25 GHz grade ``check-recovery``), the same
   for the derivative as ``make signoff-narrow`` runs them, then ``make
   sram-model-check`` and ``make xprop``. The hand-off views that they
   built equal the committed ones in ``release/``.
3. ``signoff run --release`` of ``mataro_hb``, ``mataro_hb_strip`` and
   ``mataro_hb_narrow`` side by side at ``-j 4`` (34 to 38 min each), then
   of ``mataro_hb_1250`` and ``mataro_hb_1250_strip`` side by side at
   ``-j 6`` (25 and 26 min), beside CI.
4. ``signoff lock``: LOCK PASS (0 of 7 locked files missing or changed, 0
   pending rows off the locked list).

Unlike Release 1.5's release run, the release build holds no plain sign-off
run: each ``--release`` run makes every check of a plain run, the
comparison with ``runs/signoff.csv`` among them, and applies the release
bars on top. ``runs/signoff.csv`` was written by ``signoff run --record`` of
each configuration on a development build of the same layouts (the same
final DEF checksums). Three of those runs passed whole. The runs of
``mataro_hb`` and ``mataro_hb_narrow`` failed only their ``rebuilt`` check,
which ran before that build held the hand-off views that it compares, and
passed with ``signoff run --only rebuilt`` once the views were built.

CI (``.ci/run`` on a clean clone of 6e03ac3 with an empty environment and
an empty HOME, at a lower priority beside step 3) passed in 23 min 10 s.
6e03ac3 follows the release commit with two changes to ``.ci/run`` alone:
pytest comes from the distribution's package where the system Python
refuses a pip install, and ``FLOW_HOME`` takes the machine's flow scripts
when the environment leaves it unset. The first CI run on 18e05d2 under an
empty environment stopped at the pip install, and the second at the SRAM
model check, for those two reasons.

Verdicts
--------

The last lines of the five ``--release`` runs of step 3::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_narrow: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels

and of the ``--record`` runs on the development build::

   SIGNOFF FAIL mataro_hb (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_strip: 31 passed; not applicable: antenna, levels, record
   SIGNOFF FAIL mataro_hb_narrow (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mataro_hb_1250_strip: 31 passed; not applicable: antenna, levels, record

``mataro_hb`` freezes nothing now, since no metal change is compared with
its base layers any more; ``mataro_hb_1250`` and ``mataro_hb_narrow`` froze
nothing in Release 1.5 either.

Own checks
----------

Every own check of step 2 ran, and every one passed but the listed misses
(Mataro-HB design review, section Listed misses):

- ``check-transitions`` fails on the four layouts of the two grades: data
  pins over 320 ps in the cells' measure at SS, 3 on the 1.125 GHz base
  (worst 356.8 ps, ``g_bank[3]`` ``addr_in[2]``), 1 on its revision (380.5
  ps, ``g_bank[6]`` ``wd_in[37]``), 8 on the 1.25 GHz base (385.3 ps,
  ``g_bank[6]`` ``addr_in[4]``) and 20 on its revision (423.7 ps,
  ``g_bank[0]`` ``wd_in[35]``; three XOR and XNOR outputs among them,
  323.6 to 346.5 ps). It passes on the derivative (248.7 ps).
- ``check-liberty`` fails on the 1.125 GHz base's SS view: the written
  setup of ``csr_awaddr[4]`` to ``[7]`` lies 8.1 to 10.22 ps above the
  block's own (``csr_awaddr[6]``: 269.55 ps against 259.33 ps). The other
  14 views pass, the 1.25 GHz base's and the derivative's among them.

Passed: the floorplan and routed-layout checks of all five layouts (8
chains of 581 and 582 flops, 4,652 scan flops with the spare cells, and
``scan_en`` buffered to them and to 701 clock gates), the clock check at
every corner and mode, the scan shift through the 8 chains of each final
netlist, the pin checks (0 of 397 pins differ between the revisions; the
derivative keeps the base's order on every edge), the control paths (65
inputs, 42 outputs, 0 failures on each layout), the chip-level timing of the
views at SS and FF for all five, the recovery check of the 1.25 GHz grade
(masters alone changed, 14,715 and 14,670 cells; the comparison fails on a
copy with one cell moved), the SRAM model check (6 ports match the LEF and
Liberty) and the four-state run (no unknown control output in 369 cycles).

Figures against Release 1.5
---------------------------

Sign-off's figures of step 3, with Release 1.5's release run in brackets.
``scan_en`` was not timed in Release 1.5.

==========================  ============  ============  ============  ============  ============
Figure                      1.125 base    1.125 rev.    1.25 base     1.25 rev.     Narrow
==========================  ============  ============  ============  ============  ============
setup at SS, functional     +53.6 ps      +42.0 ps      +20.4 ps      +20.4 ps      +61.8 ps
                            (+51.8)       (+26.3)       (+20.4)       (+20.6)       (+54.9)
hold at FF, both modes      +10.6 ps      +10.6 ps      +10.5 ps      +10.5 ps      +10.6 ps
                            (+10.6)       (+10.6)       (+10.6)       (+10.5)       (+10.4)
setup in scan shift, SS     +5.40 ns      +5.38 ns      +5.37 ns      +5.36 ns      +5.40 ns
                            (+5.39)       (+5.38)       (+5.37)       (+5.37)       (+5.42)
from ``scan_en``: setup     +5.53 ns      +5.52 ns      +5.42 ns      +5.39 ns      +5.40 ns
at SS, hold at FF           +46.5 ps      +39.2 ps      +48.0 ps      +53.3 ps      +95.2 ps
timed endpoints             26,543        26,543        26,543        26,543        26,543
                            (21,186)
static drop, worst rail     0.67%         0.71%         0.74%         0.79%         1.14%
                            (0.67)        (0.71)        (0.74)        (0.79)        (1.15)
power, workload             54.3 mW       54.1 mW       59.9 mW       60.0 mW       54.3 mW
                            (54.2)        (54.0)        (59.9)        (60.2)        (54.0)
cells placed                29,403        29,772        29,043        29,380        29,759
                            (29,638)      (29,838)      (29,591)      (29,917)      (30,237)
cells in synthesis          25,728        25,728        25,367        25,367        25,728
                            (26,363)      (26,363)      (26,020)      (26,020)      (26,363)
==========================  ============  ============  ============  ============  ============

The ``scan_en`` rows are the worst of its 5,353 timed ends (every scan
flop's SE pin and every clock gate's test enable) in sign-off's shift
reports (``timing/shift/SS`` and ``timing/shift/FF``, ``sta.tsv``). The
timed endpoints count both modes' ends, and grew by those of the
scan-enable tree; the exceptions fell from 6 to 5 with the case analysis on
``scan_en``.

Worst paths, from sign-off's reports of step 3 (``python3
flow/path_excerpt.py build/signoff/NAME/timing``)::

   mataro_hb
   worst setup at SS, mode func: +53.6 ps
     from u_stage.present[5]$_SDFF_PP0_
     to   u_stage.end_after[3]$_SDFF_PP0_
     27 stages, 757.1 ps; the largest:
         81.6 ps  u_stage.present[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         51.7 ps  _35392_/Y (AO222x2_ASAP7_75t_L)
         49.2 ps  _27971_/Y (AO32x2_ASAP7_75t_SL)
         37.9 ps  _28074_/Y (OR4x1_ASAP7_75t_SL)
   worst hold at FF, mode func: +10.6 ps
     from u_tok_in.skid_token[34]$_DFFE_PP_
     to   u_tok_in.token[36]$_DFFE_PP_
     1 stages, 28.3 ps

   mataro_hb_1250_strip
   worst setup at SS, mode func: +20.4 ps
     from g_bank[2].u_bank.u_sram.u_ram
     to   g_bank[2].u_bank.corrected$_SDFF_PP0_
     13 stages, 731.2 ps; the largest:
        239.8 ps  g_bank[2].u_bank.u_sram.u_ram/rd_out[26] (fakeram7_2048x39)
         61.2 ps  _32631_/Y (XOR2x2_ASAP7_75t_R)
         61.1 ps  _32619_/Y (XNOR2x2_ASAP7_75t_R)
         45.6 ps  _35407_/Y (OR4x1_ASAP7_75t_L)
   worst hold at FF, mode func: +10.5 ps
     from u_stage.word_data[426]$_DFFE_PP_
     to   u_stage.word_data[43]$_DFFE_PP_
     1 stages, 37.8 ps

Checksums
---------

SHA-256 of the final DEF and GDS that step 1 built:

=======================  ====================================================================
File                     SHA-256
=======================  ====================================================================
1.125 GHz base, DEF      ``5a7b2742854466332f5a1fb965dda46810c2aebebcf660be3b0120fa429cfa97``
1.125 GHz base, GDS      ``465d313354ab8009fc15efdaf8873e52267a3174c7fb3139dd9e298f90d4ae8a``
1.125 GHz rev., DEF      ``69f08a4b58b4550fe3f1e1e23ea3a29674cf1ea9d30188af03b33a948135e156``
1.125 GHz rev., GDS      ``289a7c7739166ea58d6772c77fa4cc6352553586811b79474b6162d132effd7a``
1.25 GHz base, DEF       ``3255cecde02ba97a9b5656af0c6e787d638d2d56b551f8e9d90d4688a239c876``
1.25 GHz base, GDS       ``b110948ac673133823755c3d92c5850974cc82e5ee82e6612b3bce515358de98``
1.25 GHz rev., DEF       ``5fce86e0d3ee72a473619fb3617ad3b97d582482d681cb3dd883582a511f202e``
1.25 GHz rev., GDS       ``6de9ca40a2e7f77e7c99d6ff4193cc6d3325179c3b0698eac3822fa33142cbac``
narrow, DEF              ``469022e32ab2e026381588dbe79da3810f1d212cca2ca52c2cd1429fd5ddcccc``
narrow, GDS              ``2197c4bd3a9c27b7a12ec9c9643a82070d57d4ffb213960394665ee08386ffef``
=======================  ====================================================================

Every one of them equals the file of the development build that the
sign-off record came from, byte for byte.

What was not run
----------------

- The plain sign-off runs of ``make signoff`` in the release build (see
  above), and ``make signoff`` as one command.
- The typical corner's timing, which no limit asks for, beyond the clock
  check's and the Liberty views'.
- LVS with a device deck, which the kit does not have (sign-off traces the
  GDS's metal to the cells' pins), and antennas, for which the kit has no
  rules.
- The metal change's scripts, the checksums of Releases 1.2 to 1.4 and
  sign-off's metal faults, which run at commit bc351d8 and were not run
  here.
- The derivative's data-pin guard on the layouts of the two grades, which
  would clear their transition misses; it was not tried.
