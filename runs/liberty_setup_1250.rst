Setup of the 1.25 GHz grade's views at the AXI4-Lite inputs
===========================================================

The Liberty check (``make GRADE=1250 check-liberty``) compares each arc of the
grade's hand-off views with the block's own timing at the same port
(``flow/port_timing.tcl``). It fails on the grade's base at SS and TT and on
its revision at SS: the written setup of the AXI4-Lite write-address inputs
lies above the block's own by more than the 8 ps that the check allows a
pessimistic view (11 edges in the base at SS). The other three views pass,
and so do all six views of the 1.125 GHz grade.

Release 1.3's views:

=============  ========================  ==========  ==========  ==========
View           Worst edge                View setup  Block       Difference
=============  ========================  ==========  ==========  ==========
base, SS       ``csr_awaddr[7]`` rise    183.14      167.28      +15.86
base, TT       ``csr_awaddr[7]`` rise                            +10.45
base, FF       (passes)                                          under 8
revision, SS   ``csr_awaddr[7]`` rise                            +8.02
revision, TT   (passes)                                          under 8
revision, FF   (passes)                                          under 8
=============  ========================  ==========  ==========  ==========

A pessimistic setup arc costs the chip margin only; the chip-level timing of
the grade's views at SS and FF passes (``make GRADE=1250 check-chip-timing``).
The check was not changed, so it stays failing, and the item is open.

What was tried
--------------

All in sessions with the SS corner alone, on the grade's final base layout and
the view's own constraints (the functional constraints without
``set_driving_cell``):

- The block's worst path from ``csr_awaddr[7]`` rising ends at
  ``u_csr.inj_data[12]`` through the write-address decode: NOR2x1, AND3x2
  (12.7 fF, 64 ps out), AND4x2 in SLVT, three SLVT inverters of the setup
  repair (the last with 81 ps out), AND2x2 in RVT, OA331x1 and a hold buffer.
  ``csr_wdata[12]`` ends at the same register, and its view agrees with the
  block, so the capture clock and the register's setup are not the cause.
- The input slew was swept from 0 to 160 ps: the block's figure and the view's
  table move by the same 25.6 ps, so the gap is a constant offset, not a
  matter of the view's slew axis.
- Holding the OA331's other inputs of the same group (A2, A3) at 0 by case
  analysis left the gap at 15.86 ps, so this is not the writer's fault on the
  enable muxes' state-dependent arcs found for hold in Release 1.1 (run
  record Hold of the timing views at the AXI4-Lite inputs).
- Fixing the delay of each cell arc of the block's path with
  ``set_assigned_delay`` moved the view by 0.8 ps; fixing each net arc moved it
  by nothing. Whether the writer honours assigned delays at all was not
  shown, so these two runs do not clear the path's arcs.
- Without the extracted parasitics (no SPEF in either session) the gap falls
  to 6.41 ps, the largest of any port, and the check passes.

So most of the gap came with extracted wires. The path was not changed to
suit the writer: the layout meets every limit, and repairing nets that meet
their limits only for the check would hide the writer's behaviour from the
check.

The cause (Release 1.4)
-----------------------

We compared the writer's and the timer's delay arc by arc. The writer does
honour assigned delays (a cell arc of ``hold4020`` fixed at 123 and then 223
ps moved the view by 103.8 and 105.0 ps and the block by 105.4 ps, both
derated by 1.05), so with the last cell of the path held at 300 ps, to keep
the path the worst in both, each other arc was fixed at 400 ps in turn and
the writer's delay read off the view. Parasitics were then loaded one net at
a time from a copy of the SPEF. On Release 1.3's base at SS, path from
``csr_awaddr[7]`` rising into ``u_csr.inj_data[12]`` (derated ps):

=====================================  ======  =======  ======
Arc                                    Timer   Writer   Excess
=====================================  ======  =======  ======
``_31394_`` AND3x2, C to Y             42.34   43.16    +0.82
``_31570_`` OA331x1, A1 to Y           35.11   48.61    +13.50
``hold4020`` HB1xp67, A to Y           23.79   24.22    +0.43
the eight other cell arcs              --      --       0.01
the eleven net arcs                    --      --       0.01
=====================================  ======  =======  ======

``_31570_`` is the enable mux of the register (OA331x1, the decoded write
strobe on A1 and B1). Its B3 input is the register's own hold term, the QN
of ``inj_data[12]`` through an inverter over 8.6 fF of wire, so its edge is
slow: 121.7 ps rising at SS, against 19.3 ps at A1. The timer takes the A1
arc at A1's edge. The writer's delay on the same arc follows the B3 edge, by
about 0.10 ps for each ps of it, and lies about 3 ps above the timer's even
with a fast B3:

- B3's edge held by ``set_assigned_transition`` at 20, 60, 100 and 150 ps
  moved the view by 4.2, 4.3 and 5.3 ps a step while the block moved 0.5 ps
  at most; the same on A2, A3, B2 or C1 changed nothing, and B3's arrival
  time changed nothing.
- Only the parasitics of the hold term's net (``_10443_``) carry the gap:
  the path's own eleven nets gave +5.79 ps, with ``_10443_`` added +14.79
  ps. Without any parasitics B3's edge is fast, which is why the gap fell
  to 6.41 ps then.
- The view's 183.14 ps comes from ``inj_data[13]``'s path, whose mux sees a
  133.8 ps B3 edge, not from the block's worst path, which is why fixing the
  arcs of the block's path had moved the view by only 0.8 ps.

Every failing edge of the grade's views runs through such a mux of
``u_csr`` (OA331x1 or AO32x1) with a slow hold term. The token inputs,
``ctl_phase`` and ``out_tready`` agree within 0.01 ps. The AND3x2's smaller
excess comes from the writer timing the block's other input ports at the
top of its slew axis (310.9 ps) while it characterizes one, which the
constraints' input transitions do not change.

Constants on the scan enables mask it: with every SE pin held at 0 but that
of ``u_csr.write_ready``, the gap falls below 1 ps in all four views of
Release 1.3. But a view written that way no longer describes the
functional mode, the fault also appears with plain flops and no case
analysis at all, and ``set_logic_zero`` in place of the case analysis
changes nothing. Fixing the mux arcs or the B3 edges in the view's session
would freeze how those arcs follow the input edge, as for hold (run record
Hold of the timing views at the AXI4-Lite inputs). The writer's command has
no option that reaches this arc. So the cause lies in the writer, no
correct input removes it, and the check's 8 ps stays.

The smallest case. ``tests/cases/liberty_writer`` holds 12 cells reduced
from this cone (``decode.v``), the hold term's wire (``decode.spef``), the
constraints and one session that writes the view and times the block.
``make liberty-writer-case`` runs it and fails as the block does:

.. code-block:: text

   PASS awaddr rise: setup in the view 106.43 ps, in the block 102.26 ps, difference +4.17 ps
   FAIL awaddr fall: setup in the view 112.64 ps, in the block 101.20 ps, difference +11.44 ps

Without the SPEF it passes (+3.41 ps), and with the hold term's inverter in
RVT it reads +15.63 ps.

The recovered views. The leakage recovery swapped the hold terms'
inverters and the muxes to slower flavours, which slows B3 further: on the
recovered base at SS the mux of ``inj_data[15]`` (now OA331x1 in RVT) sees
118.3 ps at B3 against 18.9 ps at A1. ``make GRADE=1250 check-liberty`` on
Release 1.4's views:

=============  =====================================  ==========
View           Worst setup edge                       Difference
=============  =====================================  ==========
base, SS       ``csr_awaddr[10]`` rise, view 332.38,  +15.45
               block 316.93 ps
base, TT       ``csr_awaddr[8]`` rise                 +9.93
base, FF       passes                                 +3.01
revision, SS   passes                                 +5.67
revision, TT   passes                                 +0.43
revision, FF   passes                                 +0.29
=============  =====================================  ==========

The base's SS and TT views fail, the revision's now pass. The item stays a
listed miss: the views are pessimistic only, by up to 15.5 ps on the
AXI4-Lite write inputs, which costs the chip margin and never hides a miss.
The chip-level timing of the views passes (``make GRADE=1250
check-chip-timing``, release record Release 1.4).

Not established: the writer's own rule for the arc, the exact formula
behind its 48.61 ps, whether the hold error on the same muxes (Release 1.1)
has the same cause, and a per-arc comparison on the TT and FF views.
