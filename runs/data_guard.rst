Data-pin guard on the extracted layouts
=======================================

The kit gives the SIMPLE cells' outputs a transition limit of 4000 ps and the
SRAM's inputs none, so neither the flow's repair nor sign-off held them, and
the project's transition check (``make check-transitions``, 320 ps at SS in
the cells' 10 to 90% measure) failed on the four grade layouts of Release
1.6. The worst pins were macro data inputs at the end of long wires from the
band, and on the 1.25 GHz revision three XOR and XNOR outputs of the SECDED
encoder. Only the narrow derivative held every data pin to the 290 ps guard
of the run record Transitions read by the flow and by sign-off.

The fix
-------

A guard stage (``flow/9_guard.tcl``) now runs on the extracted routed
layout, ahead of the hold round. It loads both corners and holds every data
pin to 290 ps at SS by ``set_max_transition``, and each macro data input
(``we_in``, ``ce_in``, ``addr_in``, ``wd_in``) to 217.5 ps in the macro's
20 to 80% measure, from a run-time copy of the macro's Liberty view that
gives those pins a limit. The router's design repair aims each block input
at 0.6 of its Liberty limit, so the copy carries the guard divided by 0.6
(Tools, section Layout hooks). The stage repairs only where a pin is over a
guard, in one ECO round with an incremental route. The ECO stage keeps both
guards, and the leakage recovery of the 1.25 GHz grade reads a macro input
in the cells' measure against its 290 ps ceiling.

The guard waits for extracted wires, and comes before the hold round,
because:

- on wires estimated from placement, the clock tree stage read 154 macro
  inputs of the 1.125 GHz revision over the guard, up to 436 ps, and its
  repair took 667 buffers, which put that revision's routed utilization at
  55.05% against its 55.0% ceiling;
- with the guard from global route on, the 1.25 GHz grade's SRAM clock lead
  at SS fell to 34.9 ps (base) and 29.0 ps (revision), out of the grade's
  35 to 39 ps band, since the channels' clock wires came out longer;
- in the ECO stage, after the hold round, the rerouted nets changed the load
  of nets beside them: a macro address net of the 1.125 GHz revision lost
  11.6 fF with its own route unchanged (26.1 to 14.5 fF), and hold at FF fell
  to 7.6 ps on that revision.

Results
-------

The stage's round and the transition check on the final layouts, built at
the flow's 8 threads from commit 9ba6ca6 (``make -j2 GRADE=1125 layout``,
``make -j2 GRADE=1250 layout``, ``make narrow-layout``, then
``make check-transitions`` for each grade and the derivative). Release 1.6's
figures are from its release run.

==================  ===============  =========  ============  ===================  =================
Layout              Over the guards  Buffers /  Worst data    Worst data pin       Worst other pin
                    (data / macro)   resized    pin, 1.6 ps   now, ps              now, ps
==================  ===============  =========  ============  ===================  =================
1.125 GHz base      0 / 4            5 / 3      356.8         287.2 (``wd_in``)    241.4 (XNOR2x2)
1.125 GHz revision  1 / 8            8 / 6      380.5         288.0 (``wd_in``)    241.1 (INVx1)
1.25 GHz base       0 / 7            7 / 5      385.3         289.3 (``addr_in``)  282.4 (INVx1)
1.25 GHz revision   8 / 19           22 / 18    423.7         290.0 (``wd_in``)    281.6 (HB1xp67)
narrow              0 / 0            0 / 0      248.7         248.7 (``wd_in``)    229.0 (BUFx2)
==================  ===============  =========  ============  ===================  =================

Macro pins are given in the cells' measure (the macro's figure divided by
0.75). The round left one macro input of the 1.25 GHz base and two of its
revision over the guard before their route; on the final layouts every macro
input is at or under it. The derivative's final DEF is byte for byte that of Release 1.6.

The other own checks on the same layouts: the layout, clock, scan, pin,
control-path, chip-timing and recovery checks pass. The SRAM clock lead at
SS is 36.9 and 33.9 ps on the 1.125 GHz layouts and 39.0 and 35.9 ps on the
1.25 GHz ones (Release 1.6: 36.9, 33.9, 39.0 and 36.1). In the flow's own
final report the worst setup at SS is +49.1, +36.4, +20.5 and +20.5 ps, and
the worst hold at FF +10.6, +10.6, +10.5 and +10.5 ps. The Liberty check
still fails on the 1.125 GHz base's SS view alone, at +10.22 ps
(``csr_awaddr[6]``), as in Release 1.6.

Not done: the stage's round was not tried with a smaller data guard, and the
variants above that were given up were not taken to sign-off.
