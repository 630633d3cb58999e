Metal change of Release 1.2
===========================

The injection registers now ignore writes, and ARM reads 1, until the SRAM
has stored the injected word, and ID reads 0x4842_0002 (Mataro-HB interface,
section Error injection). The change was made in metal and vias alone, on
the base layers of the run record Base layers with spare cells, in both
revisions. The stages are ``make layout`` from ``9_eco`` on, at commit
9b6d8a6 with the RTL of a2945d9, built at 8 threads.

How the edits were found
------------------------

``flow/metal_edits.py`` reads each revision's own routed netlist
(``base_layers.v``) and the synthesis of the changed RTL. It simulates both
on 202,752 patterns (random states, and every read and write address of the
control slave 24 times over) and compares the next state of every register,
macro input and output. Before the edits 39 registers differ in both
revisions, all in ``hb_csr``. The edits are then built:

- busy: four OAI22 take the inverted ``pending`` and ``inject_q`` flags of
  two banks each, two NOR2 and a NAND2 gather them, and a NOR2 with the
  armed flag gives busy_n, an inverter busy;
- the write guard: the one net whose every register load is among INJ_CTRL,
  INJ_DATA and INJ_CHECK, and which gated by busy gives all 43 of them the
  RTL's next state, is ANDed with busy_n at its loads (NAND2 and inverter);
- the ARM bit: the gate that takes the armed flag into ``read_data[8]``
  takes busy instead;
- the ID: the decode of address 0x000 leaves bit 0's OR (its pin moves to a
  tie low) and is ORed into bit 1 (NOR2 and inverter at the driver);
- a spare buffer drives any load more than 40 um from a spare gate.

After the edits the simulation finds no difference. The table gives the edits
of each revision by kind.

==============================  =====  ========
Edit                            Base   Revision
==============================  =====  ========
tie cut, spare input joined     32     32
spare output joined             14     14
load pin moved                  8      8
load pin moved to a tie         1      1
pin edits in all                55     55
spare gates used                14     14
new nets                        14     14
==============================  =====  ========

One of the load moves in each revision is a spare gate's input put behind
the spare buffer.

Spare gates used. The base's write-enable gates sit in cluster ``g20`` at the
enable's loads, and its busy gates in ``err_count``:

==================  ==================================================================
Revision            Spare instances
==================  ==================================================================
base                ``spare_g42_oai22``, ``spare_g52_oai22``, ``spare_inj_ctl_oai22``,
                    ``spare_g51_oai22``, ``spare_g52_nor2``, ``spare_g51_nor2``,
                    ``spare_g51_nand2``, ``spare_err_count_nor2``,
                    ``spare_err_count_inv1``, ``spare_err_count_buf``,
                    ``spare_g20_nand2``, ``spare_g20_inv1``, ``spare_csr_nor2``,
                    ``spare_csr_inv1``
revision            ``spare_g42_oai22``, ``spare_g52_oai22``, ``spare_inj_ctl_oai22``,
                    ``spare_g51_oai22``, ``spare_g52_nor2``, ``spare_g51_nor2``,
                    ``spare_g51_nand2``, ``spare_g50_nor2``, ``spare_g50_inv1``,
                    ``spare_g50_buf``, ``spare_g20_nand2``, ``spare_g20_inv1``,
                    ``spare_err_count_nor2``, ``spare_err_count_inv1``
==================  ==================================================================

Proof before routing
--------------------

OpenROAD applied each edit list to the base-layer DEF (``flow/10_edit.tcl``)
and wrote the edited netlist. The equivalence tool proved each equal to the
changed RTL, with the hints of its synthesis, before any routing::

   base      Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden
   revision  Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden

CI proves the edits of the placed base the same way.

Route
-----

The first route ran OpenROAD's detailed router on the whole base-layer DEF
with the touched nets' wires taken out. It stopped with DRT-1231 (a pin
without an access point) on pins of untouched nets, among them scan enables,
clock leaves and port buffers. Each further attempt that took those nets'
wires out too found new ones: 18, 3, 1, 1 and 1 pins in five attempts on the
base. The route of the touched nets now runs in a scratch session in which
every other net is held as special wiring of the same shapes
(``flow/10_metal.py``), and their new wiring is put back into the base-layer
DEF. No wire is fixed, and no repair runs.

=================================  ===========  ===========
Route                              Base         Revision
=================================  ===========  ===========
nets held as special wiring        29,899       30,105
touched nets routed again          42           41
attempts                           2            1
router violations at the end       0            0
=================================  ===========  ===========

In the base the first attempt left one short on M2 between the reroute of
the tie net ``spare_g42_low`` and the held ``net2168``. The stage lists such
a held net, and the next attempt routes it with the touched ones.

Timing, first attempts
----------------------

The first edit list moved injection writes out of the register space while
busy, by setting address bit 11 from busy and bit 4. The busy flag then ran
through the whole write decode, and the revision missed setup at SS by
184.2 ps, from ``g_bank[0].u_bank.inject_q`` to ``u_csr.inj_data[1]``, a
core register into a ``ctl_clk`` register, which has one core period. Gating
the injection enable found by simulation instead took it to -51.4 ps, with
the busy inverter's slew at 257 ps on a 78 um wire. A spare buffer on that
wire took it to -27.6 ps, a NAND2 and inverter in place of the inverter and
NOR2 of the gate to +21.2 ps, and placing the gate at the enable's loads
rather than its driver left the base at +41.5 ps in the flow's report. No
timing exception was added.

Sign-off
--------

Both revisions were judged by ``signoff run --record`` on this build, with
the committed views renewed by ``make release-views`` first. The own checks
of ``make signoff`` (layout, clock, scan, pins, control paths, Liberty views,
chip-level timing, SRAM model, four-state run) all passed on both. The
frozen check compared each final DEF with its own base-layer DEF::

   base      frozen  base_layers 0 changes, ports, pins, pin_order, outline 0 changes
             cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42
   revision  frozen  base_layers 0 changes, ports, pins, pin_order, outline 0 changes
             cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

``rtl`` and ``equiv`` passed against the changed RTL and its synthesis in
both, so the two revisions still carry the same function and their pins
are unchanged (``make check-pins``, 0 of 397 differ, each revision also
against the committed pin files of Release 1.1). The verdicts::

   SIGNOFF FAIL mataro_hb (not signed off): 28 passed; failed: routing, drc, faults
   SIGNOFF FAIL mataro_hb_strip (not signed off): 29 passed; failed: routing, drc

The base's fault check failed on one planted fault whose script looked for
the first edit list's AOI22; the script now ties the ID edit's pin high, and
the proof fails on it (``Verdict: NOT-EQUIVALENT``, run by hand). The
routing and DRC checks fail on spacing between the rerouted nets and the
held wires, at the rerouted nets alone:

========================================  ====  ========
Marker                                    Base  Revision
========================================  ====  ========
routing: Corner_Spacing M2                2     6
routing: Corner_Spacing M3                4     6
routing: Lef58EolKeepOut M4               6     3
routing: Lef58SpacingEndOfLine M4         2     1
DRC deck: M2.S.6 (corner to corner)       1     3
DRC deck: M3.S.6 (corner to corner)       3     6
DRC deck: M4.S.2 (spacing)                4     2
========================================  ====  ========

The router holds its new wires to the plain spacing of special wiring, not
to the corner and end-of-line rules that hold between ordinary wires. Three
other routes were tried, none of them committed:

- Every net ordinary, with the touched nets' wires taken out, meets
  DRT-1231 (first section).
- Every net ordinary but those whose pins the router had failed on, held as
  special wiring and listed attempt by attempt: the lists did not settle.
  The base held 45 nets after seven attempts (18, 3, 1, 1, 20 and 2 new
  pins), the revision 65 after six (22, 4, 22, 2 and 15).
- Every untouched net held, and the touched nets given twice the spacing of
  the rules: over 400 router violations were left after six iterations in
  each revision, against the doubled spacing.

These markers stay open (tb/pending), so neither revision's metal change is
signed off. A next try can hold every net but the few that lie beside the
rerouted wires, so that the router sees all rules between those.

Timing of the new paths, each the worst through any net that the change
added (``make metal-paths``, one corner a session, the flow's extraction):

========================================  ===========  ===========
Path                                      Base (ps)    Revision
========================================  ===========  ===========
setup, SS: ``inject_q`` to ``inj_data``   +53.5        +69.5
setup, SS: busy to ARM read data          +277.1       +242.3
setup, SS: ID decode to ``read_data[1]``  +249.3       +232.9
hold, FF: ``csr_araddr`` to               +53.8        +57.6
``read_data[1]``
hold, FF: ``csr_awaddr`` through the      +94.8        +104.0
guard
hold, FF: busy to ARM read data           +132.3       +132.2
========================================  ===========  ===========

Before and after, sign-off figures:

==============================  ===========  ===========  ===========  ===========
Figure                          Base layers  Base         Rev. layers  Revision
==============================  ===========  ===========  ===========  ===========
placed cells                    29,638       29,638       29,838       29,838
utilization, routed (check)     48.60%       48.60%       54.19%       54.19%
setup, SS (ps)                  +52.8        +41.9        +60.4        +21.5
hold, FF (ps)                   +10.6        +10.6        +10.6        +10.6
hold, SS (ps)                   +30.6        +30.6        +25.9        +25.8
power, workload (mW)            54.2         54.2         54.0         54.0
SRAM clock lead, FF (ps)        16.7         16.7         17.0         17.0
==============================  ===========  ===========  ===========  ===========

The worst setup path of the revision is now the staging register's
``pending[2]`` into ``end_after[2]``, whose first stage carries the extra
wire to the spare OAI22 (QN slew 118 ps). Both stay above the 15 ps margin.

Checksums
---------

The base-layer DEFs of this build equal those of the run record Base layers
with spare cells (``c86567b1...ce04`` and ``0a31fb1c...e0fd``).

==============  ====================================================================
File            SHA-256
==============  ====================================================================
base DEF        ``2c536bc52a2195286d49b491ac8948693245a21e05405a37514dedba76cf50de``
base GDS        ``0224206e8f2608b9059b94ad6be4cb4840120bcb98e64edf024f5a737e54a64c``
revision DEF    ``0386419ec6ef5a91bca1a5350dd15d86de8a2a9b37e5a3d8c8b5be1137253699``
revision GDS    ``9c0a4eed9be69a7bbb6395e01cef69e391115c328ed5f086312020a06bb64eea``
==============  ====================================================================

Not run: ``signoff run --release`` on these layouts, and ``make signoff``
from a clean checkout, since the routing and DRC markers stay open.
