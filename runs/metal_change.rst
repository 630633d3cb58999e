Metal change of Release 1.2
===========================

The injection registers now ignore writes, and ARM reads 1, until the SRAM
has stored the injected word, and ID reads 0x4842_0002 (Mataro-HB interface,
section Error injection). The change was made in metal and vias alone, on
the base layers of the run record Base layers with spare cells, in both
revisions. The stages are ``make layout`` from ``9_eco`` on, built at 8
threads: the edits as at commit 9b6d8a6, with the RTL of a2945d9, and the
route as at commit 3638fc9.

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

The layout tool applied each edit list to the base-layer DEF
(``flow/10_edit.tcl``) and wrote the edited netlist. The equivalence tool
proved each equal to the changed RTL, with the hints of its synthesis,
before any routing::

   base      Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden
   revision  Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden

CI proves the edits of the placed base the same way.

Route
-----

The route runs in the layout tool, on the base-layer DEF itself, the
frozen start that sign-off compares the final layout with
(``flow/10_metal.tcl``, commit 3638fc9). Inside an incremental global route
it applies the edit list again with the script that wrote the proved
netlist (``flow/metal_apply.tcl``), and stops unless every pin's net equals
the proof's. It then takes out the touched nets' wires and runs the
incremental global route and the detailed route. No wire is fixed, and no
repair runs.

=================================  ===========  ===========
Route                              Base         Revision
=================================  ===========  ===========
touched nets                       41           41
wires taken out (others are new)   27           27
router violations, iteration 0     0            2
router violations at the end       0            0
untouched nets whose wires moved   0            0
detailed route, wall time          1.4 s        0.9 s
=================================  ===========  ===========

Outside the NETS section the final DEF equals the base-layer DEF line for
line in both revisions, and inside it only the 27 touched nets differ and
the 14 new ones are added.

Routes tried before
~~~~~~~~~~~~~~~~~~~

The same steps in the layout tool, started from its own database of the ECO
stage (``9_eco.odb``, the layout that the base-layer DEF holds, commit
5ca67e4), also routed with no router violation and passed sign-off, with
the release run of that commit: SIGNOFF PASS in both revisions, also with
``--record`` and ``--release``. It moved one untouched net in the base,
``net2168``, beside the reroute of the tie net ``spare_g42_low`` on M2
(nets rerouted 42 and 41), and it started from a tool's database rather
than from the frozen DEF, so the stage now reads the DEF. Its files were
``b236e007...cdf1`` and ``a5203cb2...a04a`` (base DEF and GDS) and
``90982d76...273c`` and ``062c89a8...3b36`` (revision), and its setup at SS
+50.7 and +26.1 ps.

Before that, the route ran in OpenROAD on the base-layer DEF, since the
layout tool's functional changes were untried. None of these routes is
used:

- Every net ordinary, with the touched nets' wires taken out: the router
  stopped with DRT-1231 (a pin without an access point) on pins of
  untouched nets, among them scan enables, clock leaves and port buffers.
  Each attempt that took those nets' wires out too found new ones: 18, 3,
  1, 1 and 1 pins in five attempts on the base.
- Every untouched net held as special wiring of the same shapes, and the
  touched nets' new wiring put back into the base-layer DEF: it routed with
  no router violation, but the router kept the new wires only to the plain
  spacing of special wiring. Sign-off's routing check found 14 and 16
  markers (corner spacing on M2 and M3, end of line on M4), and its DRC
  deck 8 and 11 (M2.S.6, M3.S.6, M4.S.2), all beside rerouted nets.
- Every net ordinary but those whose pins the router had failed on, held as
  special wiring and listed attempt by attempt: the lists did not settle.
  The base held 45 nets after seven attempts (18, 3, 1, 1, 20 and 2 new
  pins), the revision 65 after six (22, 4, 22, 2 and 15).
- Every untouched net held, and the touched nets given twice the spacing of
  the rules: over 400 router violations were left after six iterations in
  each revision, against the doubled spacing.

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

The release run (run record Release 1.2) judged both revisions: ``make
signoff`` from a clean checkout of commit 4e27d3f, then ``signoff run
--record`` and ``signoff run --release`` on the same build. Every own check
passed, and all six runs gave SIGNOFF PASS. The frozen check compared each
final DEF with its own base-layer DEF::

   base      frozen  base_layers 0 changes, ports, pins, pin_order, outline 0 changes
             cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41
   revision  frozen  base_layers 0 changes, ports, pins, pin_order, outline 0 changes
             cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

``rtl`` and ``equiv`` passed against the changed RTL and its synthesis in
both, so the two revisions still carry the same function and their pins
are unchanged (``make check-pins``, 0 of 397 differ, each revision also
against the committed pin files). ``routing`` and ``drc`` passed with no
marker. The ``faults`` check of the base includes ``arm_read_left_out``
(a derivation that leaves the ARM bit on the armed flag alone stops with
registers that still differ) and ``metal_edit_tied_high`` (the proof of
an edit list with the ID edit's pin tied high says NOT-EQUIVALENT); both
were caught.

The special-wiring route of the section Routes tried before was judged by
``signoff run --record`` on its own build, at commit e172b71: SIGNOFF FAIL
in both revisions, on routing and drc (and, in the base, on a planted-fault
script written for an earlier edit list, since rewritten).

Timing of the new paths, each the worst through any net that the change
added (``make metal-paths`` on the layouts of the release, one corner a
session, the flow's extraction):

========================================  ===========  ===========
Path                                      Base (ps)    Revision
========================================  ===========  ===========
setup, SS: ``inject_q`` to ``inj_data``   +109.0       +97.1
setup, SS: busy to ARM read data          +299.5       +263.6
setup, SS: ID decode to ``read_data[1]``  +248.5       +243.3
hold, FF: ``csr_araddr`` to               +53.5        +53.8
``read_data[1]``
hold, FF: ``csr_awaddr`` through the      +86.0        +88.8
guard
hold, FF: busy to ARM read data           +124.7       +126.9
========================================  ===========  ===========

Before and after, sign-off figures (the base layers' from their run record,
the rest from the release run):

==============================  ===========  ===========  ===========  ===========
Figure                          Base layers  Base         Rev. layers  Revision
==============================  ===========  ===========  ===========  ===========
placed cells                    29,638       29,638       29,838       29,838
utilization, routed (check)     48.60%       48.60%       54.19%       54.19%
setup, SS (ps)                  +52.8        +51.8        +60.4        +26.3
hold, FF (ps)                   +10.6        +10.6        +10.6        +10.6
hold, SS (ps)                   +30.6        +30.6        +25.9        +25.9
power, workload (mW)            54.2         54.2         54.0         54.0
SRAM clock lead, FF (ps)        16.7         16.7         17.0         17.0
==============================  ===========  ===========  ===========  ===========

The worst setup path of the revision is now the staging register's
``pending[3]`` into ``end_after[1]``, whose first stage carries the extra
wire to a spare OAI22 (103 ps of the path's 795). It stays above the 15 ps
margin.

Checksums
---------

The base-layer DEFs and GDS of the release run equal those of the run
record Base layers with spare cells (``c86567b1...ce04``,
``249b48b9...5d1c``, ``0a31fb1c...e0fd``, ``926b337f...2bed``).

==============  ====================================================================
File            SHA-256
==============  ====================================================================
base DEF        ``1e6c8d5414711f3608566a4fcbfb89f4639fff20d407bc2f3d21055bfd3f6f3d``
base GDS        ``460114abc9ab160251a3fd9556d387220d3fddf400d94a988dacba1e30567e36``
revision DEF    ``eec89352c711a3cf40dd7611fefc8c326f8279661ebdb423f693c9675e572258``
revision GDS    ``130279dc32938f6d5c27179acb696d1571057a3f5099c4b596afed0a37388549``
==============  ====================================================================

The special-wiring route's final files were ``2c536bc5...50de`` and
``0224206e...a64c`` (base), ``0386419e...3699`` and ``9c0a4eed...4eea``
(revision).
