Release 1.7
===========

Release 1.7 is commit f0de638. It lays the four layouts of the two grades
out again with the guard stage on their data-pin transitions (run record
Data-pin guard on the extracted layouts); the derivative's layout is
Release 1.6's. The release run took a clean clone of f0de638 with an empty
build folder (a link to an empty folder under ``/var/cache``) at the flow's
pinned 8 threads.

The run
-------

1. ``make -j2 signoff``, the command as the README gives it: synthesis of
   both grades, the layouts of all five configurations, every own check, the
   five plain sign-off runs, the SRAM model check and the four-state run,
   54 min 40 s from the empty build. It exits with status 2, from the
   Liberty check of the 1.125 GHz base's SS view alone.
2. ``signoff run --release`` of ``mataro_hb``, ``mataro_hb_strip`` and
   ``mataro_hb_narrow`` side by side at ``-j 4``, then of
   ``mataro_hb_1250`` and ``mataro_hb_1250_strip`` at ``-j 6``, on the
   build of step 1, each into a folder of its own: 22 to 24 min for the first three, 15 min
   for the other two.
3. ``signoff lock``: LOCK PASS (0 of 7 locked files missing or changed, 0
   pending rows off the locked list).

After step 1 the clone's tree was clean: the hand-off views that the build
wrote equal the committed ones in ``release/``. CI (``.ci/run`` on a clean
clone of f0de638 with an empty environment and an empty HOME, at a lower
priority beside step 1) passed in 13 min 35 s.

Verdicts
--------

The last lines of the plain runs of step 1::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_narrow: 31 passed; not applicable: frozen, antenna, levels

and of the ``--release`` runs of step 2::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_narrow: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_1250_strip: 32 passed; not applicable: antenna, levels

Own checks
----------

Every own check of ``make signoff`` ran, and every one passed but one:

- ``check-liberty`` fails on the 1.125 GHz base's SS view: the written
  setup of ``csr_awaddr[6]`` lies 10.22 ps above the block's own, over the
  8 ps allowed a pessimistic view (Mataro-HB design review, section Listed
  misses). The other 14 views pass.

Passed: the layout checks of the four grade layouts and of the
derivative, the clock check at every corner and mode (SRAM lead at SS 36.9,
33.9, 39.0 and 35.9 ps), the scan shift through the 8 chains of each final
netlist, the pin checks, the control paths (65 inputs, 42 outputs, 0
failures on each layout), the chip-level timing of the views at SS and FF
for all five, the transition check on all five (worst 287.2, 288.0, 289.3,
290.0 and 248.7 ps against 320 ps, where Release 1.6 failed the four grade
layouts at 356.8 to 423.7 ps), the recovery check of the 1.25 GHz grade
(masters alone changed, 14,686 and 14,622 cells), the SRAM model check and
the four-state run (no unknown control output in 369 cycles).

Sign-off's figures of the ``--release`` runs equal those of the record in
``runs/signoff.csv``: setup at SS +53.6, +42.0, +20.4, +20.4 and +61.8 ps,
hold at FF +10.6, +10.6, +10.5, +10.5 and +10.6 ps, the worst rail's static
drop 0.67%, 0.71%, 0.74%, 0.79% and 1.14%.

Checksums
---------

SHA-256 of the final DEF and GDS that step 1 built, which equal those of
the development build that the sign-off record came from:

=======================  ====================================================================
File                     SHA-256
=======================  ====================================================================
1.125 GHz base, DEF      ``f3022466f2e18ee445e1f2932b7f7ddc2dc635880ca979bc169689bfc293bbf3``
1.125 GHz base, GDS      ``7b6a15524b76bb222fc04d48a638273e6dadf9534dbad24ada57f0aa672a5b96``
1.125 GHz rev., DEF      ``9c0ff81382449035f81fd2666d83af309816bb3b648387dce8ccab793b24dea1``
1.125 GHz rev., GDS      ``b1140f1216f19013d2703f25362b6fb722fbc645695fa995547570124b156825``
1.25 GHz base, DEF       ``286704f982faa4b1ca9386f0241f3bb0af799464683e9420588b9656c069f3e4``
1.25 GHz base, GDS       ``2abc994f6ecc0c9cc7441319388d447fc390178a306a83aa469d6bc32654b8b0``
1.25 GHz rev., DEF       ``95b7f813fa26a8341c19ff17fbb0319500bf80e6ab86301da5890971e49fa32c``
1.25 GHz rev., GDS       ``7b90b3b5b1e75fd6ead5c1159c31cef6f8b578576c5b3da265bc7759dd5d1f3b``
narrow, DEF              ``469022e32ab2e026381588dbe79da3810f1d212cca2ca52c2cd1429fd5ddcccc``
narrow, GDS              ``2197c4bd3a9c27b7a12ec9c9643a82070d57d4ffb213960394665ee08386ffef``
=======================  ====================================================================

The derivative's DEF and GDS are Release 1.6's.

What was not run
----------------

- The typical corner's timing, which no limit asks for, beyond the clock
  check's and the Liberty views'.
- LVS with a device deck, which the kit does not have, and antennas, for
  which the kit has no rules.
- The metal change's scripts, the checksums of Releases 1.2 to 1.4 and
  sign-off's metal faults, which run at commit bc351d8.
- ``make vt-census`` in the release build; the leakage in the README comes
  from the development build of the same layouts.

Run with the miss in the open-item list
---------------------------------------

Commit 647f2d6 adds the Liberty check's miss to tb/pending under
``check-liberty``, a key of the project's own, which the sign-off command
does not judge. Its run repeated steps 1 to 3 on a clean clone with an empty
build folder:

1. ``make -j2 signoff``: 69 min 30 s, with short sessions of the stand-in
   writer beside it (run record Setup of the 1.125 GHz base's SS view at
   the AXI4-Lite inputs). Exit status 2, from the same line alone::

      FAIL setup: 340 edges, view from -0.01 ps (tok_data[21] fall) to +10.22 ps (csr_awaddr[6] rise) against the block (derated)

   The ten final DEF and GDS checksums equal those above, the transition
   check reads the same five figures, the SRAM lead of the 1.25 GHz
   revision is 35.9 ps at SS and 16.5 ps at FF, and the tree stayed clean.
2. ``signoff run --release`` of the five configurations as in step 2: 29 to
   31 min for the first three at ``-j 4``, 20.5 min for the other two at
   ``-j 6``. All five give SIGNOFF PASS with the row in the list, with the
   same setup and hold slack as above.
3. ``signoff lock``: LOCK PASS.
