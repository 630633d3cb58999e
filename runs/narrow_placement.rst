Floorplan and clock tree of the narrow derivative, at placement
===============================================================

The derivative ``mataro_hb_narrow`` lays the 1.125 GHz block out for a slot
at most 100 um wide (Mataro-HB plan, section The narrow derivative). We
judged the outline, the pins and the clock tree at placement and global
route before any detailed route. All runs are ``make narrow-layout`` stages
at 8 threads on the netlist of record ``netlist/mataro_hb_narrow.v``.

Outline and pins
----------------

``flow/floorplan.py`` (``plan_narrow``) derives the outline from the netlist:
3,819 um2 of cells, 4,156 um2 with scan flops, 4,634 um2 routed at the base's
growth of 1.115, and 43 um2 of taps give a band of 382 rows (103.14 um) over
a core 91.53 um wide. The die is 95.850 x 443.340 um (42,494 um2), 0.1% over
the plan's 42,380 um2, with two rows more than its estimate of 380. Both
rows' 736 macro signal pins sit on M4 tracks, the south row at y = 2.192 um.

The pins keep the base's order on every edge (``checks/compare_pins.py
--order-only``: 0 of 397 differ). ``clk`` is at x = 25.020 um under the west
channel column (channel centre 25.015 um).

.. image:: mataro_hb_narrow_placed.png
   :width: 100

Placement (``5_place``): setup +70.1 ps at SS with ideal clocks, global
placement overflow 0.0999, the largest legalizing move 0.9 um, 3.1% SLVT. The
logic fills the band (46.8% of its free area placed, before the tree and
repair), with the staging
register in the middle and the port logic along the west and east edges.

South ports
-----------

The south pins' nets cross the south row, about 170 um with no site under
them. Their transitions at SS with the locked BUFx2 driver, on the layout of
the first clock tree:

==========================  ===============================================
Parasitics                  South ports at SS
==========================  ===============================================
placement estimate          all 122 over 320 ps, 335 to 370 ps
global route (first tree)   worst 305.5 ps (``scan_out[3]``), next 282.1 ps
routed, extracted           worst 240.7 ps (``ctl_rst_n`` at its first buffer)
==========================  ===============================================

The placement estimate uses one resistance for every layer, and these nets
route on M5 to M7. Routed, every south port stays under the 290 ps guard, so
none was buffered in the channel rows.

Trial clock tree
----------------

The plan budgets 290 to 310 ps of core insertion at SS from the base's
stage delays. The trunk (three BUFx16f up the south channel) delivers the
clock to the band at 72 ps at SS on placement wires. The trials, each the
clock-tree stage on the same placement:

=====================================  =========  =========  =============
Tree                                   Flops SS   Macros SS  Result
=====================================  =========  =========  =============
built on the trunk's net alone         312 to     230 to     clock gates'
(``-clk_nets``)                        978 ps     275 ps     branches left
                                                             unbuilt, 1355 ps
built from the port, root at the       322 to     275 ps     insertion over
band's bottom edge                     361 ps                350 ps
built as if the clock entered the      302 to     266 ps     314.6 ps, 1
band's middle, one feed                315 ps                delay buffer
the same, final branches (row feeds,   312 to     250 ps     324.9 ps
per-pin end buffers, SLVT, BUFx12      325 ps
delay, lead aim 70 ps)
=====================================  =========  =========  =============

A tree built on the trunk's own net with the builder's net list leaves every
net behind a clock gate without a tree (1355 ps at their flops). Built from
the port, the builder placed its root at the band's bottom edge above the
pin and spent two more levels crossing the band, eight levels in all. We
therefore place the pin at the middle of the band while the tree is built,
and put it back at its place on the south edge afterwards; the tree then has
five levels, and the trunk is spliced in ahead of its root. A first feed that
hung all four mouths on the trunk's last buffer read 105 ps at the north
mouths; the root and a feed now stand at the band's middle.

The trial tree exceeds the budget by 5 to 15 ps. The plan's budget left out
the delay buffer behind the root, which holds the flops back for the SRAM
lead; the final trial's lead of 69 ps at SS (319.1 ps mean flop, 249.7 to
250.2 ps at the macros) is aimed for the lead at FF after routing (run record Clock tree of the narrow derivative, routed).

Path classes
------------

Setup at SS and hold at FF (``make VARIANTS=narrow path-classes-steps``),
ideal clocks at placement:

================================  ===============
Class (ps)                        Placed
================================  ===============
worst path                        +70.1 / +1.3
near-buffer select into hb_stage  +117.0 / +133.0
SRAM to bank register             +81.4 / +195.4
bank register to hb_stage         +229.1 / +15.8
into the SRAM                     +136.6 / +35.3
input ports                       +195.7 / +1.3
output ports                      +175.0 / +44.2
control clock                     +257.0 / +15.3
into a clock gate's enable        +137.8 / +38.8
================================  ===============

Global route of the final tree overflowed 1 track on 1 gcell edge, with
free tracks left, and setup at SS read +36.4 ps, so the detailed route
started. The south channel of the clock column is the fullest, since it
holds the trunk beside the branch.
