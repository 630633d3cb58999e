Hold of the timing views at the AXI4-Lite inputs
================================================

The Liberty check compares each arc of the hand-off views with the block's
own timing at the same port. On the views of record it allowed 12 ps of
pessimism on the ``csr_`` inputs, against 8 ps elsewhere, because the
written hold there lay up to 9.3 ps above the block's own (base, SS), for a
cause that was not found. This record gives the cause.

Diagnosis
---------

We took the input with the largest difference, ``csr_awaddr[2]`` falling,
base, SS, whose worst hold path ends at ``u_csr.inj_data[15]``, and compared
the view's hold arc with the block's own hold path in the router, part by
part, in sessions with the SS corner alone.

===========================================  ============  ============
Part (ps)                                    Block         View
===========================================  ============  ============
capture clock: root buffers, divider gate,   200.80        200.80
two leaf buffers, late derate
reconvergence pessimism                      0.00          0.00
library hold time                            -7.52         -7.52
data cells before the last                   equal         equal
last cell ``_30510_`` (OA331x1, B1 to Y),    29.02         19.24
without derate
hold                                         36.61         45.90
===========================================  ============  ============

The clock side, the gate of the divided clock, the reconvergence credit and
the derates all agreed. Turning reconvergence pessimism off, setting the
clock uncertainty to 0, or removing the derates left the gap as it was
(9.78 ps without derates, 9.29 ps with the 0.95 derate on data cells). The
whole gap lay in one cell. The view's writer times the early delay of the
enable mux in front of the control registers (AO32x1 or OA331x1) 6 to 10 ps
below the quickest of that gate's state-dependent (``when``) arcs in the
Liberty file, while another input of the gate is free to switch. The
block's own timer takes the quickest arc. The checks that showed it:

* Holding one other input of the gate at a constant by case analysis made
  view and block agree (``_30510_`` with B3 at 0: 19.05 and 18.80 ps).
* Fixing that arc's early delay with ``set_assigned_delay`` made them agree
  (``csr_awaddr[9]`` rise: -5.16 and -5.16 ps).
* On ``csr_awaddr[9]`` the writer's 43.6 ps for AO32x1 B2 to Y falling lies
  below every such arc of the cell at the block's slew and load (49.5 to
  64.9 ps), and the gap stays with the input slew pinned at 60 ps.

The divided clock has nothing to do with it. The ``csr_`` inputs are the
only ports whose worst hold path ends in such a gate.

Fix
---

The cause lies in the view writer, and its command has no option that
reaches it (only the scene, library name, cell name and corner). Fixing the
delay of each such gate in the hand-off script would freeze how those arcs
follow the input slew, and copying the writer's behaviour into the
comparison would hide real faults in the views. Neither was done.

The tolerance goes back to 8 ps on every port, and the check's comment names
the cause. On the final layouts the written hold on the ``csr_`` inputs reads
at most 5.68 ps (SS), 3.60 ps (TT) and 2.62 ps (FF) above the block's own in
both revisions, so all six views pass at 8 ps. A later layout whose worst
``csr_`` hold path ends in such a gate by more can fail the check, and the
cause is then known.

=============  ======================  ==========  ==========  ==========
Layout         Corner, worst pin       View hold   Block hold  Difference
=============  ======================  ==========  ==========  ==========
base, old      SS, csr_awaddr[2] fall  45.90       36.61       +9.29
base, old      TT, csr_awaddr[2] fall  35.78       29.10       +6.68
base, old      FF, csr_awaddr[2] fall  33.06       27.64       +5.42
revision, old  SS, csr_awaddr[5] rise  39.95       34.27       +5.68
base           SS, csr_awaddr[7] fall                          +5.68
base           TT, csr_awaddr[7] fall                          +3.60
base           FF, csr_awaddr[4] fall                          +2.62
revision       SS, csr_awaddr[6] rise                          +5.68
revision       TT, csr_awaddr[4] fall                          +3.60
revision       FF, csr_awaddr[7] rise                          +2.62
=============  ======================  ==========  ==========  ==========

The check at 8 ps fails on the base's SS view of record (``FAIL hold: 340
edges, view from -0.01 ps (csr_wstrb[1] fall) to +9.29 ps (csr_awaddr[2]
fall)``), and on views with one arc scaled by hand, one raised 4 ps on
``csr_awaddr[2]`` and one lowered 2 ps on ``tok_valid``.

What stays open
---------------

The writer is a closed tool, so whether it lowers the arc for several inputs
switching together or picks the wrong ``when`` arc was not found. Why the
core-clock ports agree within 0.4 ps was not traced.

Release 1.1 layouts
-------------------

The area recovery of Release 1.1 changed both layouts, and the check at 8 ps
then failed on both SS views, on the two inputs whose worst hold paths end
in an AO32x1 of the control registers::

   FAIL hold: 340 edges, view from -0.01 ps (csr_rready rise) to +8.62 ps (csr_awaddr[3] rise) against the block (derated)
     csr_awaddr[2] fall: view 51.00 ps, block 42.38 ps
     csr_awaddr[3] rise: view 52.93 ps, block 44.31 ps

The revision read +9.53 ps on ``csr_awaddr[3]`` rising. Both lie inside
the writer's error measured above (6 to 10 ps), on the same gates, and in
the safe direction. The path of ``csr_awaddr[3]`` rising (base, SS) is a
port buffer, two inverters, an AND5x1 and an AND3x2, whose edge reaches the
AO32x1 at 54.7 ps. On Release 1.0 the same inputs reached their AO32x1 with
edges of 75 to 88 ps and read at most 5.68 ps high, so the error does not
follow the input edge in any simple way.

The check now allows the ``csr_`` hold arcs up to 10 ps of pessimism, the
top of the measured error, and keeps 8 ps on every other arc and 1 ps of
optimism on all. Fixing the arcs in the hand-off script is still not done,
for the reason given above.

================  ====================  =========  =========  =========
Revision          Worst ``csr_`` pin    SS         TT         FF
================  ====================  =========  =========  =========
base              ``csr_awaddr[3]``     +8.62      +6.27      +5.07
revision          ``csr_awaddr[3]``,    +9.53      +6.86      +5.40
                  ``[2]`` at TT, FF
================  ====================  =========  =========  =========

The check fails on the base's SS view with the hold tables of
``csr_awaddr[3]`` raised by 2.5 ps (+11.12 ps, ``[[fault]]``
``control_hold_arc_raised``), and on the same view with those of
``tok_data[5]`` raised by 8.5 ps (+8.50 ps against the 8 ps allowance).
