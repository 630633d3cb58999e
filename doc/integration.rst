Mataro-HB integration notes
===========================

Mataro-HB is the history buffer and copy engine of each of the eight
decompression engines on the offload die. It takes tokens from the entropy
decoder on its west side, sends the decompressed stream east to the DMA
channel, and is controlled over AXI4-Lite from the south. It is one flat ASAP7
block with eight fakeram7_2048x39 macros, and it ships in two revisions with
the same netlist and the same pins on three edges, and as a narrow derivative
for a slot at most 100 um wide (section The narrow derivative).

What the ports and registers do is specified in the Mataro-HB interface, and
the floorplan, clock tree and budgets are derived in the Mataro-HB plan. These
notes give what the chip needs to place, clock, reset, time, test and power
the block. The figures below are measured on the final layouts of Release
1.7 (the derivative's on Release 1.6's, which it keeps), laid out from the
netlists of record of the current RTL (25,736 cells at synthesis at 1.125
GHz, 25,375 at 1.25 GHz) with 297 spare cells, and each names the run
record in ``runs/`` that gives it; where a section gives an earlier
release's figures, it says so. Every configuration is routed, and the
sign-off command passes on each, but the design is not signed off (README,
Targets and results).
Figures that rest on the macro's typical-only view are estimates.

Speed grades
------------

The block comes in two speed grades of the same RTL, function and registers:
1.125 GHz and 1.25 GHz (10 GB/s at 8 bytes a cycle). Both ship in both
revisions, with the same outline, macro places and pins: every pin file of
the 1.25 GHz grade equals the 1.125 GHz grade's (0 of 397 pins differ). The grades differ in their cells, placement and routing, so
each must be timed, placed and powered with its own views:

==========  ==================  ========================  =====================
Grade       Revision            Views                     GDS, netlist, SPEF
==========  ==================  ========================  =====================
1.125 GHz   base, strip         ``release/base``,         ``make handoff``
                                ``release/strip``         (``build/handoff``)
1.25 GHz    base, strip         ``release/grade_1250/     ``make GRADE=1250
                                base``, ``.../strip``     handoff``
                                                          (``build/grade_1250/
                                                          handoff``)
==========  ==================  ========================  =====================

The views of the two grades in ``release/`` are Release 1.7's, and the
derivative's are Release 1.6's (sections Changes in Release 1.7 and Changes
in Release 1.6). The 1.25 GHz grade's layouts take the leakage recovery of Release 1.4
as their last stage: cells are swapped to a slower flavour of the same cell
where every path keeps 20 ps of setup at SS and the paths from and to the
ports keep 50 ps. The chip-level timing of every configuration's views
passes (section Timing views).

Clocks and budgets of the 1.25 GHz grade:

- ``core_clk`` 1.25 GHz (0.800 ns), ``ctl_clk`` 625 MHz, made inside the
  block from ``clk`` and ``ctl_phase`` as in the other grade (section
  Clocks), ``scan_clk`` 100 MHz.
- The port budgets keep their absolute values: 400 ps on the tokens and
  ``ctl_phase``, 445 ps on the output stream, 890 ps on AXI4-Lite and
  ``irq``. The block's own share of each port path is therefore 89 ps
  smaller on the core ports and 178 ps smaller on the AXI4-Lite side.
- The reset pins' wire to their synchronizers is bounded at 0.800 ns.
- The chip constraints (``mataro_hb_chip.sdc``) and the two-cycle paths on
  ``csr_*`` and ``irq`` are the same; the chip's AXI4-Lite clock runs at 625
  MHz. ``make GRADE=1250 check-chip-timing`` times the grade's views in a
  chip at 0.800 ns at SS and FF, and passes in both revisions.

Power of both grades, from sign-off's power and IR checks on the workload
run at each grade's period, and the standard cells' leakage by ``make
vt-census`` (one corner a session, every input state equally likely; the SS
libraries are at 100 C), from the sign-off record and the own checks of
Release 1.7:

=========================  ============  ============  ============  ============
Figure                     1.125 base    1.125 rev.    1.25 base     1.25 rev.
=========================  ============  ============  ============  ============
power, workload, TT        54.3 mW       54.1 mW       59.9 mW       60.0 mW
leakage of the block, TT   1.07 mW       1.07 mW       1.06 mW       1.06 mW
standard cells, TT         0.039 mW      0.040 mW      0.027 mW      0.027 mW
standard cells, SS 100 C   0.355 mW      0.363 mW      0.246 mW      0.249 mW
eight macros, any corner   1.031 mW      1.031 mW      1.031 mW      1.031 mW
static drop, worst rail    0.67%         0.71%         0.74%         0.79%
SLVT share of cells        2.4%          3.3%          2.4%          2.5%
=========================  ============  ============  ============  ============

The macros are charged 2.23 mW each at 1.25 GHz instead of 2.0 (46.2 mW of
the grade's power), and their typical view gives the same 128.9 uW of
leakage each at every corner, so the block's leakage at SS is an estimate.
The sign-off power check weighs the cells' state-dependent leakage by the
workload's activity, where the census takes every state as equally likely.
The 1.25 GHz grade's function, registers, reset behaviour, scan chains (8 of
581 and 582 flops) and software view (ID 0x4842_0002) are the 1.125 GHz
grade's.

The narrow derivative
---------------------

``mataro_hb_narrow`` is the 1.125 GHz block laid out for a
slot at most 100 um wide, for a die that stands its engines side by side.
It has the function, registers, software view, reset behaviour, port
budgets and clocks of the 1.125 GHz grade, and the same
neighbours on the same edges. It has no north-strip revision. It must be
placed, timed and powered with its own views:

======================  ===================  ==================================
Derivative              Views                GDS, netlist, SPEF
======================  ===================  ==================================
``mataro_hb_narrow``    ``release/narrow``   ``make VARIANTS=narrow handoff``
                                             (``build/handoff/narrow``)
======================  ===================  ==================================

What differs for the integrator:

- Outline. The die is 95.850 x 443.340 um (42,494 um2), with its origin at
  the south-west corner. The banks stand in two rows of four, north and
  south of a band of standard cells 103.14 um high in the middle; the routes
  use M1 to M7 over the whole block and the mesh M8 and M9, so the chip
  routes no signal over it. Routed utilization is 48.56%.
- Pins. Every pin keeps its edge, layer and order along the edge of the
  1.125 GHz base (``release/base/mataro_hb_pins.csv``), so the neighbours'
  buses keep their bit order, but every position is new
  (``release/narrow/mataro_hb_pins.csv``). West (106, M4) and east (163, M4)
  pins lie between 172.10 and 271.24 um from the south edge; south pins
  (128, M5) spread along the south edge, with ``clk`` at x = 25.020 um, the
  68 pins before it in the base's order west of it and the 59 after it east.
  No pin is on the north edge.
- Clock latency. The clock enters under the west channel column and climbs
  to the band on three buffers, so the insertion is longer than the base's:
  343.9 ps at SS (base 248.3 ps), 218.4 ps at FF, within the 350 ps cap
  that the sibling engines and the DMA share. The chip's tree must balance
  the engines to this latency, which the timing views carry.
- Timing. The port budgets are the specification's. The chip-level timing
  of the views (``check-chip-timing``) passes at SS and FF, with +80.7 ps
  of setup at SS at the worst port (``out_tready``) and +11.2 ps of hold at
  FF (the stream outputs). Its six views pass the Liberty check.
- Power. Sign-off reads 54.3 mW on the workload at 1.125 GHz, against
  the 1.125 GHz base's 54.3 mW, and a static drop of 1.14% on the
  worst rail, against the base's 0.67% and the 3% limit. The macros' share rests on the typical view and the locked
  2.0 mW each, so these are estimates.
- Scan. Eight chains of 581 and 582 flops on the same ports, stitched along
  the derivative's own clock tree, so the flop order within a chain differs
  from the base's.

Changes in Release 1.7
----------------------

Release 1.7 lays the four layouts of the two grades out again with a guard
on data-pin transitions, and changes nothing else: the RTL, the netlists of
record, the outlines, rows, macro places and every pin are those of Release
1.6, and the narrow derivative is Release 1.6's. A stage of the flow now
holds every data pin to 290 ps at SS and each SRAM data input to 217.5 ps in
the SRAM's own measure on the extracted layout, which put 5 to 22 buffers in
front of the SRAM inputs of each layout (Mataro-HB run record Data-pin guard
on the extracted layouts). What the chip will see:

- Every view of the two grades is new: LEF blockages, Liberty views, SDC,
  the SPEF and the netlist. The chip-level timing of the new views gives the
  same worst slacks as Release 1.6's (section Timing views).
- The scan chains keep their ports, lengths and flop order.

Changes in Release 1.6
----------------------

Release 1.6 mends two faults and lays every configuration out again, both
grades in both revisions and the narrow derivative, from netlists of record
of the changed RTL. The outlines, rows, macro places and every pin are those
of Release 1.5 (0 of 397 pins differ in each pin file), so the chip's
floorplan and pin planning do not change. What the chip and its software
will see:

- A poisoned beat that lands in the staging register one edge before a core
  reset reaches the core's registers now raises its POISON event, with its
  offset, as the Mataro-HB interface requires (section Resets). Before, such
  a beat left STATUS.PROTO or STATUS.UNCORR set without STATUS.POISON. ID
  still reads 0x4842_0002.
- ``scan_en`` is timed in scan shift, into every scan flop and clock gate
  (section Scan). Before, the shift constraints held it by case analysis, so
  it was timed in neither mode. The released shift SDC changes with it.
- Every view is new: LEF blockages, Liberty views, SDC, the SPEF and the
  netlist, since every layout changed. The scan chains keep their ports and
  lengths but not their flop order (section Scan), so pattern generation
  must take the new netlists.
- No layout carries a metal change any more. The layouts of Releases 1.2 to
  1.5 and their views stay at commit bc351d8.

Changes in Release 1.2
----------------------

Release 1.2 changes the function in the metal and via layers alone, and
both revisions are signed off (Mataro-HB run records Metal change of
Release 1.2 and Release 1.2). The base layers of both revisions, laid out
again with 297 spare
cells, keep the outline, the macro places and every pin of Release 1.1, so
the chip's floorplan and pin planning do not change. What the chip and its
software will see:

- ID reads 0x4842_0002 (was 0x4842_0001). Software can tell Release 1.2
  from it.
- An injection stays busy until the SRAM has stored the injected word.
  While it is busy, ARM (STATUS[8] and INJ_CTRL[8]) reads 1, and writes to
  INJ_CTRL, INJ_DATA and INJ_CHECK are ignored with an OKAY response. A
  write issued after ARM has been read as 0 always takes effect. Software
  that kept the old rule, not to change the masks while ARM reads 1, needs
  no change (Mataro-HB interface, section Error injection).
- The timing views, the functional and shift SDC and the LEF's blockages
  are new, since the routing changed. The LEF's size and every pin shape,
  and the pin files, are those of Release 1.1.
- The scan chains hold 581 or 582 flops each (578 before), the spare flops
  among them, and five of the eight chains now invert (section Scan).
  Pattern generation must take the new netlist.

Release 1.1's views stay at commit 70cc7d5.

Outline and placement
---------------------

Both revisions are rectangles with their origin at the south-west corner.

================  =====================  ==========  ====================
Revision          Die                    Die area    Utilization, routed
================  =====================  ==========  ====================
base              187.488 x 223.560 um   41,914.8    48.3%
strip             187.488 x 218.430 um   40,953.0    53.8%
================  =====================  ==========  ====================

The die areas are in um2. The base outline is derived in the run record
Outline proposed for locking and is now a locked limit. The LEF gives each revision's exact size, pins and
blockages. The eight macros stand in one row along the north edge and fill
most of the block, and the standard cells lie in a band along the south
edge. The block's routes use M1 to M7 over its whole area and its power mesh
M8 and M9, so the chip routes no signal over the block.

Pins
----

==========  ========================================================  =====
Edge        Ports                                                     Pins
==========  ========================================================  =====
west        ``tok_valid``, ``tok_data``, ``tok_ready``                106
east        ``out_tvalid``, ``out_tready``, ``out_tdata``,            163
            ``out_tkeep``, ``out_tuser``, ``out_tlast``
south       ``csr_*`` (106), ``irq``, ``clk``, ``rst_n``,             128
            ``ctl_rst_n``, ``ctl_phase``, ``scan_en``, ``scan_in``,
            ``scan_out``
north       none                                                      0
==========  ========================================================  =====

Signal pins are on M4 (west and east) and M5 (south). West and east pins lie
between 4.19 and 46.28 um from the south edge, inside the band of both
revisions, so that neither revision moves them. ``clk`` is on the south edge
at x = 93.756 um.

The pin file of each revision is in ``release/base/mataro_hb_pins.csv`` and
``release/strip/mataro_hb_pins.csv``, beside the LEF, the Liberty views and
the constraints. It gives each pin's edge, order, position and layer. The
committed files are rebuilt by ``make release-views`` and compared with the
built views by the sign-off run. ``make check-pins`` compares the strip's
pins with the base's on the three edges and fails on any difference:

::

   base: die 187.488 x 223.560 um, 397 pins: west 106, east 163, south 128, north 0
   strip: die 187.488 x 218.430 um, 397 pins: west 106, east 163, south 128, north 0
   397 west, east and south pins compared for edge, order, position, layer, size and direction, 0 differences
   pins PASS

The supply pins are on M9 over the whole block.

Clocks
------

========================  ==========  ========================================
Clock                     Frequency   Source
========================  ==========  ========================================
``core_clk``              1.125 GHz   pin ``clk``, driven by at least a
                                      BUFx4_ASAP7_75t_R
``ctl_clk``               562.5 MHz   made inside the block from ``clk`` and
                                      ``ctl_phase``
``scan_clk`` (shift)      100 MHz     pin ``clk``
========================  ==========  ========================================

The chip's clock controller drives ``ctl_phase`` to every engine and to the
host's AXI4-Lite side. It must be launched on ``clk`` and reach the block
within the 400 ps input budget, high in every other core cycle. The block
samples it on every core edge. When it samples ``ctl_phase`` high and its own
control clock did not rise on that edge, ``ctl_clk`` rises on the next core
edge. The host's AXI4-Lite clock must rise on the same core edges, the edge
after the one that samples ``ctl_phase`` high. The control side is timed as a
synchronous clock of the core, so a host clock one core cycle off passes
static timing and still fails.

::

   core edge      0   1   2   3   4   5   6
   clk          __/‾\_/‾\_/‾\_/‾\_/‾\_/‾\_/‾\
   ctl_phase    ‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\_    sampled high at 0, 2, 4, 6
   gate enable  __/‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾    inside the block
   ctl_clk      ______/‾\_____/‾\_____/‾\____    rises at 1, 3, 5
   host clock   ‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\__    rises at 1, 3, 5

``ctl_clk`` is the core clock's high phase gated, so it is high for 444 ps in
every 1778 ps. The host's clock may have any duty cycle, since only its rising
edges are timed against the block.

The divider has no reset, and neither reset stops or moves ``ctl_clk``. Its
enable flop starts at an unknown value and follows ``ctl_phase`` after the
first core edge that samples ``ctl_phase`` low. ``ctl_phase`` must therefore
toggle whenever the control side is reset or used. If it stays high,
``ctl_clk`` still runs at half the core rate, but its phase is then no longer
the one the host expects. ``ctl_phase`` may stay low for any number of cycles
while no AXI4-Lite transfer and no reset is under way. Core events then wait
pending, and reach STATUS and ``irq`` once ``ctl_clk`` runs again.

The clock caps match those of the sibling engines and the DMA on the shared
trunk, and they hold in both revisions at every corner. The project's clock
check reads the arrival at every sink in the final layouts, one corner a
session (``make check-clock``). Skew is over all sinks of ``core_clk``
including the eight SRAM clock pins, and the lead is the flops' mean arrival
less the SRAM pins' mean, in the same dumps.

==========================  ======  ========  ========  ========  ========  ========  ========
Figure (ps)                 Limit   Base SS   Base TT   Base FF   Rev. SS   Rev. TT   Rev. FF
==========================  ======  ========  ========  ========  ========  ========  ========
``core_clk`` insertion      350     248.3     182.0     146.2     243.7     178.4     143.6
``ctl_clk`` insertion       420     242.4     176.9     140.9     237.1     173.8     139.2
``core_clk`` skew           80      47.8      31.9      23.6      52.1      33.5      24.5
``ctl_clk`` skew            80      2.4       2.1       2.5       5.7       4.9       5.4
SRAM clock lead                     36.9      23.5      16.2      33.9      20.2      12.7
clock transition, worst     60      53.2      44.9      41.8      57.9      50.7      48.2
==========================  ======  ========  ========  ========  ========  ========  ========

The figures are from the own checks of Release 1.7, for the 1.125 GHz
grade (``make check-clock``), and equal Release 1.6's. ``scan_clk`` in shift
mode has the arrivals and transitions of ``core_clk``. The block clocks its
SRAMs ahead of its flops, which gives that time to the read path. The SRAM
branches still carry more wire than the flop tree, so the lead shrinks at the
fast corner. The transition is the worst at any pin of the clock network,
against the constraints' ``set_max_transition -clock_path``. The sign-off
run, which leaves the macro pins out, gives a latency of 222.0 ps (base) and
215.6 ps (revision) and a skew at the registers of 11.9 ps and 19.4 ps at
the slow corner.

Resets
------

Both resets are asserted low, and each may be asserted and released at any
time without regard to the clocks. Each is synchronized inside the block, and
the path from the pin to its synchronizer is bounded at 0.8889 ns.

=============  ===================  ==========================================
Reset          Minimum length       Clears
=============  ===================  ==========================================
``rst_n``      4 ``clk`` cycles     the core side: token input, copy
                                    pipeline, output stream, counters
``ctl_rst_n``  8 ``clk`` cycles     the control side: AXI4-Lite slave,
               (4 ``ctl_clk``)      registers, ``irq``
=============  ===================  ==========================================

``clk`` must run and ``ctl_phase`` must toggle while a reset is low. At
power-up, assert both together for at least 8 core cycles and release them
in any order. Only both resets active at the same time after their
synchronizers drop a status event that the control side has not yet taken,
so a reset of one side never loses a poisoned stream. While a side is in reset its ports take no transfer:
``tok_ready`` stays low, and so do the AXI4-Lite ready signals. What each
reset alone does to the stream and the registers is given in the Mataro-HB
interface, section Resets.

Port timing
-----------

The budgets come from the locked limits. Each counts from the mean clock
arrival at the block's port registers. Every output is driven from a register,
and no path runs from an input to an output.

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 14 14 17 8 12

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Driver
     - Load
     - Left inside the block
   * - ``clk``
     - both
     -
     -
     -
     - BUFx4_ASAP7_75t_R
     -
     -
   * - ``rst_n``, ``ctl_rst_n``
     - func
     - none
     - maximum delay 0.8889 ns to the synchronizer
     -
     - BUFx2_ASAP7_75t_R
     -
     -
   * - ``tok_*``, ``ctl_phase``
     - func
     - ``core_clk``
     - 0 and 400 ps
     - 0 and 400 ps
     - BUFx2_ASAP7_75t_R
     - 4 fF
     - 462 ps
   * - ``out_*``
     - func
     - ``core_clk``
     - 0 and 445 ps
     - 0 and 445 ps
     - BUFx2_ASAP7_75t_R
     - 8 fF
     - 417 ps
   * - ``csr_*``, ``irq``
     - func
     - ``ctl_clk``
     - 0 and 890 ps
     - 0 and 890 ps
     - BUFx2_ASAP7_75t_R
     - 4 fF
     - 835 ps
   * - ``scan_*``
     - func
     - held
     -
     -
     - BUFx2_ASAP7_75t_R
     - 4 fF
     -
   * - every port
     - shift
     - ``scan_clk``
     - 0 and 4.0 ns
     - 0 and 4.0 ns
     - BUFx2_ASAP7_75t_R
     - 4 fF
     -

The last column is the period less the outside's delay and the setup
uncertainty (27 ps on ``core_clk``, 53 ps on ``ctl_clk``). Hold uncertainty is
8 ps on every clock. The output stream's 445 ps and 8 fF allow for a consumer
across the DMA channel. ``tok_ready`` uses the token link's 400 ps, since it
goes back to the same neighbour.

Timing views
------------

``make handoff`` builds the views of each revision under
``build/handoff/base/`` and ``build/handoff/strip/``, and the text views are
committed in ``release/``.

=======================  ==============================  ======================
View                     File                            Note
=======================  ==============================  ======================
layout                   ``mataro_hb.gds``               macros as empty cells
abstract                 ``mataro_hb.lef``               size, pins, blockages
timing, slow             ``mataro_hb_ss.lib``            SS, 0.63 V, 100 C
timing, typical          ``mataro_hb_tt.lib``            TT, 0.70 V, 25 C
timing, fast             ``mataro_hb_ff.lib``            FF, 0.77 V, 0 C
netlist                  ``mataro_hb.v``                 final, with scan
parasitics               ``mataro_hb.spef``              one set of RC rules
block constraints        ``mataro_hb_func.sdc``,         by mode
                         ``mataro_hb_shift.sdc``
chip constraints         ``mataro_hb_chip.sdc``          control ports
pins                     ``mataro_hb_pins.csv``          edge, order, position,
                                                         layer
=======================  ==============================  ======================

The chip times the block with the Liberty view of each corner, read with
these rules:

- Each view is written in a session with its corner alone, from the
  functional constraints with every ``set_driving_cell`` line removed, so the
  chip's own drivers, of the clock and of every input, are not counted twice.
  The arcs run from the ``clk`` pin and include the block's own insertion.
- The delay arcs (clock to output) are written without derates, because the
  chip applies its own. The setup and hold arcs carry the block's 5% derates,
  as sign-off times them. The chip must not turn derates off on the block's arcs,
  since the delay arcs would then be optimistic by the chip's derate.
- ``csr_*`` and ``irq`` are launched and captured on ``ctl_clk`` but their
  arcs are given against ``clk``, since Liberty has no way to tie an arc to
  every other edge of a pin. The chip must read ``mataro_hb_chip.sdc`` with
  its own constraints. It finds every ``mataro_hb`` instance and gives the
  paths into and out of those ports two core cycles for setup, with hold
  kept on the launching edge. Each view's library comment says the same.
- Two checks back those two-cycle paths. Every testbench run fails when a
  ``csr_`` output or ``irq`` changes on a core edge at which ``ctl_clk``
  does not rise, or on two consecutive core edges, which was seen with the
  divider's gate opened on every edge and with ``irq`` retimed onto ``clk``.
  ``make check-control-paths`` shows from static timing of each final layout,
  at the slow corner with the functional constraints and the extracted
  parasitics, that every path from a ``csr_`` input ends at a register on
  ``ctl_clk`` and every path to a ``csr_`` output or ``irq`` starts at one.
  ``csr_bresp`` and ``csr_rresp`` are tied low and have no path. It passes
  on every layout of Release 1.7 (65 inputs, 42 outputs, 0 failures in each);
  its tables are in the run record Release 1.1.
- ``tok_*``, ``ctl_phase`` and ``out_*`` are single-cycle paths on ``clk``
  and need no exception.
- The macro has only a typical timing view, derated by 10% at the slow and
  fast corners, so arcs through the macros are estimates in every view.
- The kit has one set of extraction rules, so one SPEF serves every corner.

The project's Liberty check compares every arc of each view with the
block's own timing at its ports (``make check-liberty``). A view may be
optimistic by at most 1 ps and pessimistic by up to 8 ps. The writer times
the enable muxes in front of the control registers (AO32x1, OA331x1) 6 to
10 ps faster than the quickest of their state-dependent Liberty arcs, so the
written hold on the ``csr_`` inputs reads above the block's own, by up to
8.8 ps (base) and 9.6 ps (revision) at SS and 5.5 ps at FF on the final
layouts of Release 1.2 (run record Release 1.2; the cause is in Hold of the
timing views at the AXI4-Lite inputs). Those arcs may
read up to 10 ps high. It costs the chip hold margin on those inputs and
hides no miss. On the layouts of Release 1.7, 14 of the 15 views pass. The
1.125 GHz base's SS view fails: its setup on the AXI4-Lite write-address
inputs reads up to 10.2 ps above the block's own (``csr_awaddr[6]``), over
the 8 ps allowed, by the view writer's fault on those enable muxes
(Mataro-HB design review, section Listed misses). That view is pessimistic
there, never optimistic, and the chip-level timing of it passes.

``make check-chip-timing`` times the released views of each revision at the
chip level, at SS and FF, one corner a session. The block is a black box
from its LEF and Liberty view in a small chip netlist, driven by
BUFx2_ASAP7_75t_R (BUFx4_ASAP7_75t_R on ``clk``) and loaded with 4 fF (8 fF
on ``out_*``). The neighbours are port delays at the locked budgets, counted
from the view's latest insertion delay through ``clk``, and
``mataro_hb_chip.sdc`` is read as shipped. The check fails on a negative
slack, on a port that has an arc but no timed path, and on a port whose class
needs an arc that the view lacks. The resets have a setup arc only, and
``scan_in`` and ``scan_en`` have none, because the views are functional and
those paths are cut or held there. Worst slacks on the final views of the
1.125 GHz grade, Release 1.7, equal to Release 1.6's, in ps (``make
check-chip-timing``; the method
is in the run record Chip-level timing of the released views):

====================  ================  ================  ================  ================
Ports                 Base SS           Base FF           Rev. SS           Rev. FF
                      setup / hold      setup / hold      setup / hold      setup / hold
====================  ================  ================  ================  ================
tokens in             +164.3 / +83.7    +299.6 / +39.6    +170.0 / +92.9    +306.1 / +43.1
``tok_ready``         +130.8 / +81.7    +286.6 / +38.6    +157.3 / +77.2    +298.2 / +35.6
stream out            +250.8 / +62.9    +332.7 / +28.5    +264.3 / +48.0    +341.0 / +20.4
``out_tready``        +117.1 / +105.8   +250.7 / +46.9    +122.0 / +100.3   +254.5 / +46.2
AXI4-Lite in          +240.8 / +87.4    +521.0 / +39.3    +217.0 / +97.6    +512.2 / +43.2
AXI4-Lite out, irq    +456.9 / +57.5    +632.0 / +23.3    +429.5 / +59.2    +617.9 / +24.9
resets                +675.9            +766.6            +663.2            +760.2
``scan_out``          +255.9 / +71.6    +353.9 / +35.2    +242.3 / +69.5    +351.8 / +32.9
====================  ================  ================  ================  ================

The 1.25 GHz grade's views read at least +18.9 ps of setup at SS (the base's
``out_tready``; the revision's AXI4-Lite inputs +26.6 ps) and +24.6 ps of
hold at FF, and the derivative's +80.7 ps and +11.2 ps (``out_tready`` and
the stream outputs).

The AXI4-Lite rows are timed on their two-cycle paths.

The kit has no layout for fakeram7_2048x39, so the GDS holds each macro as an
empty cell of that name. The chip's memory layout takes its place.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` high shifts them, at up to 100 MHz on ``clk``. In
shift the control clock gate is held open, so every flop sees ``clk``. The
4,625 flops and 27 spare scan flops make eight chains of 581 and 582, which
is 5.82 us a load at 100 MHz.

Each chain is stitched along the clock tree after the tree is built, so
neighbours on a chain share a leaf buffer where they can (Hold buffers on the
scan shift paths). The revision takes the base's chain order, since its
logic is frozen. The order therefore follows the layout, and the tester must
take it from the netlist it is given.

The scan flops have only an inverted output, so a chain inverts the data
once for every flop and inverter on it. The scan shift simulation
(``make check-scan``) traces each chain in the final netlist and shifts a
pattern through it. In every configuration of Release 1.7 chains 0 to 3
(582 flops) have an even number of inversions, so their ``scan_out`` carries
``scan_in`` true, and chains 4 to 7 (581 flops) an odd number, so theirs
carries it inverted. The tester must
take the polarity from the netlist it is given, since a later layout can
add or remove inverters on a chain.

For at-speed capture, ``scan_en`` is low and ``clk`` runs at 1.125 GHz.
``ctl_phase`` must toggle as in mission mode, since the control side captures
on ``ctl_clk``, which never rises on two consecutive core edges. Patterns
must launch off capture. Launched off the last shift edge with the divider's
enable register loaded with 1, ``ctl_clk`` would rise on two consecutive core
edges, and that case is not covered. ``scan_en`` is timed only in shift, on
the shift budgets (4.0 ns of the 10 ns period, hold from 0), into every scan
flop and every clock gate's test enable. So it must settle at least one shift
period (10 ns) before the first capture edge and stay low until after the
last. In functional mode ``scan_en`` must be
held low, and ``scan_out`` has no defined value.

Interrupt
---------

``irq`` is a level, asserted high, driven from a register on ``ctl_clk``
within the 890 ps output budget. It is high while any STATUS bit is set with
its enable in IRQ_ENABLE. Writing 1 to that STATUS bit clears it, and the
control reset clears them all. A core reset alone leaves them. After a poison
interrupt the host reads FP_OFFSET_LO and FP_OFFSET_HI, which give the stream
offset of the first poisoned byte, clears STATUS.POISON and resubmits the
stream. The registers are listed in the Mataro-HB interface, section Registers.

Power
-----

The block is fed at its VDD and VSS pins on M9, 17 pin shapes each. The cells
take M1 and M2 rails. M5 straps run north and south over the band and the
macros, M6 straps east and west in the band, and M7 carries only the via
stacks up to an M8 and M9 mesh, which carries power alone.

The IR-drop limit of the chip is shared out between the levels, since their
drops add. The block takes 3% of the supply on each rail (21 mV at the typical
0.70 V), measured from its M9 pins with ideal supplies there. The chip's own
drop down to the M9 pins must fit in what is left of its budget.

=======================  ================  ================
Figure                   Base              Revision
=======================  ================  ================
power, workload, TT      54.3 mW           54.1 mW
leakage, TT              1.07 mW           1.07 mW
static drop, VDD         0.67% (4.66 mV)   0.56% (3.90 mV)
static drop, VSS         0.58% (4.09 mV)   0.71% (4.97 mV)
=======================  ================  ================

The figures are from the sign-off record of Release 1.7, for the 1.125 GHz
grade, and equal Release 1.6's. The power
and the drop rest on a sum: sign-off adds the locked 2.0 mW to each macro's
own Liberty power, and the macro's typical view charges its clock energy on
every edge whether or not the macro is enabled. Both figures are therefore
estimates. The worst point of the base is the clock buffer at the top of
channel 1. The worst point of the revision is the same buffer, on VSS.

The two revisions
-----------------

The base ships on its own. The strip revision gives up a north strip of
5.13 um (19 rows), a tenth of the base's free area, for the hash-table block
of the paired compressor, if that block's deeper match search is approved.

Both revisions have the same origin, the same netlist and ports, and the
same limits and clock caps. Every west, east and south pin keeps its
position, layer and order, so a neighbour on those edges sees no change. The
revision's die is 5.13 um lower, its macro row sits 4.944 um further south,
and its band is 46.17 um high instead of 51.30 um, so its cells are denser
(53.8% against 48.3%). Placement, the clock tree and routing are redone, so
the insertion delay is about 5 ps shorter and the skew about 4 ps wider at
the slow corner (section Clocks). The layout, and so every timing view and
the SPEF, differs, so each revision must be timed with its own views from
its own ``release/`` folder.
