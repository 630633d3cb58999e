Outline proposed for locking
============================

Both revisions of the mixed-traffic netlist are routed and pass sign-off in
the outlines below, so we propose to lock them. The floorplan script derives
every size from the scanned netlist and the flow's settings, and the routed
layouts measure the utilization that each outline gives. The outline is
proposed to be added to the locked limits as a goal on die area. Until then
each sign-off configuration carries it as a goal of its own.

Derivation
----------

The macro (fakeram7_2048x39) is 20.33 x 166.6 um. The core lies 2.16 um
(8 rows) inside the die on every side.

* The macro row spans the core. Eight macros, four pin-escape channels of
  5.05 um (5.0 um up to the 0.054 um sites) and four gaps of 0.082 um give a
  core width of 183.168 um. A gap is 0.072 um, the M4 spacing to a wide
  shape, up to the sites. Three gaps lie between macros back to back and one
  at the east end.
* The band holds every cell but the clock buffers. Its cells are the scanned
  netlist's 4,134.4 um2 times a growth of 1.115 for repair, the tree and hold
  buffers, which is 4,609.9 um2, plus 31.4 um2 of taps. At 49.5% that needs
  4,641.3 / 0.495 / 183.168 = 51.19 um, which is 190 rows (51.30 um).
* The free area is the band, 183.168 x 51.30 = 9,396.5 um2. The channel rows
  are not counted in it.
* Rows stop 1.08 um below the macros, and the macro row goes up to the M4
  grid (0.048 um), so the band top at 53.46 um puts the macros at 54.576 um
  and the halo is 1.116 um. The core top is the macro top (221.176 um)
  rounded up to whole rows, 221.40 um.
* Each channel has two rows of 4.48 um at its top, at the height of the
  clock pins. They hold the channel's BUFx12f and four end taps, because a
  buffer in the band cannot meet the 60 ps clock-pin slew over 167 um of
  channel wire (Clock tree with early macro branches).
* The strip is a tenth of the free area, 939.65 um2, which is 5.130 um
  (19.0 rows) over the core width. The strip is therefore 19 rows, 5.13 um,
  or 10.0% of the free area. The core top moves down by the strip to
  216.27 um, and the macro row moves down to the M4 grid below, 4.944 um
  lower at 49.632 um. The band top then lies at 48.33 um, so the band loses
  the full strip and the halo grows to 1.302 um.

The growth was 1.145 on the previous netlist and 1.125 after the scan
restitch (Hold buffers on the scan shift paths). At 1.125 the new netlist's
base routed at 48.4%, outside the floorplan check's window of one point.
Measured from scan to routing, the new netlist grows 10.3% in the base and
13.3% in the revision, and 1.115 puts both inside the window (Sign-off runs
on the mixed-traffic netlist).

Outline
-------

Lengths are in um and areas in um2. The routed figures are from the
floorplan check on the final layouts of Sign-off runs on the mixed-traffic
netlist.

================================  =====================  =====================
Quantity                          Base                   Revision
================================  =====================  =====================
die                               187.488 x 223.560      187.488 x 218.430
die area                          41,914.8               40,953.0
core                              183.168 x 219.240      183.168 x 214.110
band height                       51.30 (190 rows)       46.17 (171 rows)
free area                         9,396.5                8,456.9
halo below the macros             1.116                  1.302
macro row, lower edge             54.576                 49.632
channels                          5.05                   5.05
gaps between macros back to back  0.082                  0.082
strip                                                    5.13 (19 rows)
cells and taps, floorplan         4,641.3                4,641.3
cells and taps, routed            4,621                  4,624
utilization, floorplan            49.4%                  54.9%
utilization, routed               49.2%                  54.7%
band density limit                60%                    70%
================================  =====================  =====================

The sign-off run reports a core of 183.168 x 217.35 um for the base, which
is the extent of the rows up to the top of the channel rows, not the core of
the floorplan.

The floorplan check on the routed layouts:

::

   PASS outline: die 187.488 x 223.560 um
   PASS utilization routed: 49.2% of 9397 um2, 4621 um2 of cells and taps, target 49.5%
   PASS halo: 1.116 um between the band and the macros, 1.08 um stated
   PASS outline: die 187.488 x 218.430 um
   PASS utilization routed: 54.7% of 8457 um2, 4624 um2 of cells and taps, target 55.0%
   PASS halo: 1.302 um between the band and the macros, 1.08 um stated
   PASS pins against base: 0 pins moved; all 397 keep edge, order and position
   PASS strip height: 5.130 um (19 rows) given up, a tenth of 9397 um2 free is 5.130 um

Against the previous outline
----------------------------

The previous outline came from the netlist with the two-word staging
register (22,103 cells) and a growth of 1.145. The new netlist has about
15% more scanned cell area, and the growth is lower, because the hold
repair no longer pads ends that meet their margin.

=========================  ====================  ====================
Figure                     Previous netlist      Mixed-traffic netlist
=========================  ====================  ====================
scanned cell area          3,589.7               4,134.4
growth                     1.145                 1.115
die, base                  187.488 x 217.890     187.488 x 223.560
die, revision              187.488 x 213.300     187.488 x 218.430
band, base                 45.63 (169 rows)      51.30 (190 rows)
free area, base            8,358                 9,396.5
strip                      4.59 (17 rows)        5.13 (19 rows)
utilization, base          49.5% (routed)        49.2% (routed)
utilization, revision      55.4% (routed)        54.7% (routed)
=========================  ====================  ====================

Proposal
--------

We propose a goal on die area in the locked limits for each revision, at
its outline rounded up to 0.1 um2:

::

   [[goal]]
   figure = "die_area_um2"
   max = 41914.9

and 40,953.1 um2 for the revision. The two sign-off configurations carry
these goals now, and the sign-off runs of both revisions pass them.

Not checked
-----------

* The goals are not in the locked limits yet.
* The repair of each run moves the routed cell area by about one point of
  utilization, so the figures above hold for these layouts only. The
  floorplan check holds every layout within one point of the floorplan's
  figure. The base sits 0.3 points under its target of 49.5%.
