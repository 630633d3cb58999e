Cell area by cause
==================

Release 1.0 signed off both revisions, but their routed utilization read
49.7% (base) and 55.6% (revision) against the specification's 49.5% and 55%.
The layouts of record before the release (Sign-off runs on the mixed-traffic
netlist, commit 55d18d7) read 49.2% and 54.7% on the same netlist. This
record assigns the routed cell area of each layout to its causes, so that the
points that the release added can be traced, and gives the fixes and the
figures after them.

How the table is made
---------------------

``flow/area_causes.py`` reads the routed DEF and the synthesized netlist and
puts every standard cell of the layout, fill and decap aside, in one row. The
reference is the synthesized netlist with each flop counted as its scan
twin (DFFHQNx1 as SDFHx1 and so on), 25,884 cells and 4,134.4 um2. Cells
of the synthesized netlist that the layout took out, and the change of area
of those that it resized, are the next two rows. Every other cell is added by
the flow and is sorted by its name and by what it drives:

- the flop tree of the clock (``clkbuf*``), the channel branches of the macro
  clock (``channel_clock_*``) and the delay buffers behind the root
  (``clock_root_delay*``)
- hold buffers (``hold*``), sorted by the chain of buffers that they stand
  in: into a macro pin, from a token input (``tok_*``, ``ctl_phase``), from a
  reset pin, from or to another port, into a scan input (``SI``) from a flop,
  and the rest, register to register
- buffers of the timing-driven placement (``rebuffer*`` cells that are
  already in the placed DEF), the later setup and electrical repairs, the
  port buffers, the scan enable tree and scan-out buffers, and taps and end
  caps

Points are of the area that macros and halos leave free, 9,396.5 um2 in the
base and 8,456.9 um2 in the revision, the denominator of the floorplan check.
The tables are the script's output for layouts rebuilt here at 8 threads:
Release 1.0 from commit 2d21f56 (its DEF checksums equal the record's) and
the layouts of record from commit 55d18d7 (base DEF equal to the record's).

Before
------

Base, cells / um2 / points of the free area:

============================================  ======================  ======================
Cause                                         Layouts of record       Release 1.0
============================================  ======================  ======================
synthesized netlist with scan flops           25,884 / 4,134.4        25,884 / 4,134.4
synthesized cells taken out                   205 / -13.5 / -0.14     208 / -13.3 / -0.14
synthesized cells resized                     9,695 / +24.8 / +0.26   9,386 / +21.3 / +0.23
clock, flop tree                              832 / 159.7 / 1.70      809 / 239.5 / 2.55
clock, channel branches                       9 / 2.6 / 0.03          14 / 3.6 / 0.04
clock, root delays                            1 / 0.3 / 0.00          2 / 0.5 / 0.01
hold, token inputs                            379 / 33.7 / 0.36       357 / 32.7 / 0.35
hold, other port paths                        26 / 2.3 / 0.02         27 / 2.3 / 0.02
hold, scan links                              44 / 3.2 / 0.03         41 / 3.0 / 0.03
hold, macro inputs                            68 / 5.0 / 0.05         6 / 0.4 / 0.00
hold, reset inputs                            6 / 0.5 / 0.01          6 / 0.5 / 0.01
hold, register to register                    230 / 19.3 / 0.21       35 / 2.6 / 0.03
placement buffers                             1,647 / 122.7 / 1.31    1,643 / 124.2 / 1.32
setup and electrical repair                   472 / 32.3 / 0.34       337 / 24.4 / 0.26
port buffers                                  389 / 34.0 / 0.36       389 / 34.0 / 0.36
scan enable tree, scan-out buffers            280 / 28.3 / 0.30       280 / 28.3 / 0.30
taps and end caps                             1,068 / 31.1 / 0.33     1,084 / 31.6 / 0.34
routed, cells and taps                        31,130 / 4,620.9        30,706 / 4,670.4
utilization                                   49.18%                  49.70%
============================================  ======================  ======================

Revision, same rows:

============================================  ======================  ======================
Cause                                         Layouts of record       Release 1.0
============================================  ======================  ======================
synthesized cells taken out                   230 / -14.7 / -0.17     219 / -14.1 / -0.17
synthesized cells resized                     9,858 / +22.8 / +0.27   9,542 / +18.5 / +0.22
clock, flop tree                              773 / 163.2 / 1.93      852 / 246.5 / 2.92
clock, channel branches                       9 / 2.0 / 0.02          14 / 3.9 / 0.05
clock, root delays                            1 / 0.3 / 0.00          1 / 0.3 / 0.00
hold, token inputs                            306 / 26.4 / 0.31       403 / 32.3 / 0.38
hold, other port paths                        24 / 2.2 / 0.03         27 / 2.3 / 0.03
hold, scan links                              195 / 14.4 / 0.17       275 / 20.3 / 0.24
hold, macro inputs                            4 / 0.3 / 0.00          14 / 1.0 / 0.01
hold, reset inputs                            6 / 0.6 / 0.01          6 / 0.6 / 0.01
hold, register to register                    186 / 13.9 / 0.16       175 / 13.1 / 0.16
placement buffers                             1,739 / 128.1 / 1.52    1,732 / 125.6 / 1.49
setup and electrical repair                   577 / 39.5 / 0.47       442 / 29.4 / 0.35
port buffers                                  389 / 34.0 / 0.40       389 / 34.0 / 0.40
scan enable tree, scan-out buffers            280 / 28.3 / 0.34       280 / 28.3 / 0.34
taps and end caps                             963 / 28.1 / 0.33       979 / 28.5 / 0.34
routed, cells and taps                        31,106 / 4,623.8        31,254 / 4,705.0
utilization                                   54.68%                  55.64%
============================================  ======================  ======================

Where the release's points went
-------------------------------

The flop tree carries the whole rise. Between the layouts of record and
Release 1.0 it grew by 79.8 um2 in the base (0.85 points) and 83.3 um2 in
the revision (0.99 points), with about the same number of buffers. The tree
builder aims the register clock pins at 32.6 ps in both, but once the
constraints stated the 60 ps clock-path limit it sized the same tree with
BUFx16f almost throughout: 609 of 809 buffers in the base, against 233 of
832 before. Everything else moved the other way or within a tenth of a
point. The base's hold buffers into the macros and between registers fell
from 298 to 41, since the last repair now reads sign-off's parasitics, and
its setup repair took 135 buffers fewer.

The channel branches (two more buffers a channel, the top ones BUFx16f) add
1.0 and 1.9 um2, and the delay buffers behind the root 0.2 um2. The loop
that sets the SRAM clock lead used two of its six allowed in the base and
one in the revision. Neither is a cause worth a change, and the top buffers
need their BUFx16f for the 60 ps limit (Clock transition limit).

The revision's 900 hold buffers against the base's 472 come from three
rows. Its scan links take 275 against 41, because the revision keeps the
base's chain order with its frozen netlist while its own tree puts
neighbours of a chain on other leaves. Register-to-register hold takes 175
against 35, and the token inputs 403 against 357. The 1 ps higher aim of
its last repair counts in every class. Every hold buffer of Release 1.0 is a
BUFx2 or a BUFx4. A token input's chain was three BUFx4 (13.8 ps each at
FF), in front of a port buffer that the flow had chosen as an SLVT BUFx3,
the fastest cell on the path.

The placement buffers, 1.3 and 1.5 points, are the largest row that the
release did not touch. Timing-driven placement buffers about 980 nets of
the synthesized netlist for load and slew before the tree exists, and the
later repairs keep most of them. They are unchanged in this release.
