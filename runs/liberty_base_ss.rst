Setup of the 1.125 GHz base's SS view at the AXI4-Lite inputs
==============================================================

The Liberty check fails on one of the 15 hand-off views of Release 1.7, the
1.125 GHz base's at SS (release run of Release 1.7, and again on the clean
build of commit 647f2d6)::

   FAIL setup: 340 edges, view from -0.01 ps (tok_data[21] fall) to +10.22 ps (csr_awaddr[6] rise) against the block (derated)

The written setup of ``csr_awaddr[6]`` rising is 269.55 ps against the
block's own 259.34 ps, over the 8 ps allowed a pessimistic view. Hold, late
and early pass on the same view (+0.30, +0.88 and +0.37 ps at most). The
cause is the one found on the 1.25 GHz grade: the view writer's delay on the
A1 arc of the control registers' enable muxes follows the slow edge of the
register's hold term at B3 (run record Setup of the 1.25 GHz grade's views at
the AXI4-Lite inputs). Three attempts were made to mend it, and none did.

Attempts
--------

1. Inputs to the writer (Release 1.4, on the 1.25 GHz grade). Case analysis
   on the muxes' other inputs, ``set_logic_zero``, fixed arc delays and
   fixed edges at B3 either left the gap or froze arcs that must follow the
   input edge. The writer's command has no option that reaches the arc.
2. Faster hold terms (Release 1.7 layout, trial session, not kept). Upsizing
   the drivers of the slow B3 inputs moved the worst edge from +10.22 to
   +10.08 ps. Why the gap moved so little was not traced.
3. OpenROAD's own writer as a stand-in for the view step
   (``runs/liberty_stand_in.tcl``, on the base's final layout with the
   views' constraints, SS alone). Its arcs match the block without derates
   where it writes them (``csr_awaddr[6]`` rising: 229.21 ps against the
   block's plain 229.26 ps, so the mux excess is absent), but it cannot
   stand in:

   - It relates arcs to a clock's own pins, and ``ctl_clk`` is generated
     on the divider's gate, so it writes no arc for any ``csr_*`` port.
   - It sets the constraints' derates aside for the whole session, so every
     setup and hold arc lies 13.49 to 17.56 ps below the block's derated
     figure, and it writes no early delay arcs (up to 190.04 ps low).
   - With ``ctl_clk`` deleted in its session (``DROP_CTL=1``), the
     ``csr_*`` arcs appear but lie up to 10.49 ps (setup) and 17.68 ps
     (hold) below even the block's plain figures, since clk then reaches
     those registers as a different clock.

========================  =================  ==================  ==================
Writer                    Setup vs derated   Hold vs derated     Early vs plain
========================  =================  ==================  ==================
the router's              -0.01 to +10.22    -0.01 to +0.30      +0.06 to +0.37
stand-in                  -17.56 to -13.49   -16.24 to -14.01    -190.04 to -16.73
stand-in, no ``ctl_clk``  -38.22 to -13.49   -39.95 to -14.01    -206.27 to -16.73
========================  =================  ==================  ==================

The stand-in's figures were read with ``checks/check_liberty.py`` against
the block's ``port_timing_ss.tsv`` of the same build.

Outcome
-------

The miss stays listed, with its figure and cause, in the open-item list
(``check-liberty`` in tb/pending) and in the design review's Listed misses.
``make signoff`` exits non-zero on it, so the design is not signed off. The
view is pessimistic only, and the chip-level timing of every view passes.

Not tried: run-time Liberty copies scaled by the derates to give the
stand-in derated check arcs, and clock gates in place of the control
registers' enable muxes, which would change the design for a view writer's
fault.
