Setup of the 1.25 GHz grade's views at the AXI4-Lite inputs
===========================================================

The Liberty check (``make GRADE=1250 check-liberty``) compares each arc of the
grade's hand-off views with the block's own timing at the same port
(``flow/port_timing.tcl``). It fails on the grade's base at SS and TT and on
its revision at SS: the written setup of the AXI4-Lite write-address inputs
lies above the block's own by more than the 8 ps that the check allows a
pessimistic view (11 edges in the base at SS). The other three views pass,
and so do all six views of the 1.125 GHz grade.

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

So most of the gap comes with the extracted wires of this path, which are the
slowest nets of the decode, and the view writer's delay on them lies above the
block's timer. Its command has no option that reaches that calculation. The
path was not changed to suit the writer: the layout meets every limit, and
repairing nets that meet their limits only for the check would hide the
writer's behaviour from the check.
