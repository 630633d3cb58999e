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

Fixes
-----

Each fix goes at a cause in the tables, and all of them went into one run of
each revision.

- The tree builder aims the register clock pins at 45 ps, three quarters of
  the 60 ps clock-path limit, in place of 32.6 ps. The flop tree then has
  523 buffers (113 BUFx16f) in the base and 577 (121 BUFx16f) in the
  revision. The register clock pins read at most 43.9 and 45.1 ps at SS,
  and no pin of the tree reads more than 52.0 ps.
- Hold repair may use the kit's hold buffers, HB1xp67 to HB4xp67 in LVT.
  At FF they give 214 to 309 ps of delay per um2, against 194 for a BUFx2
  and 186 for a BUFx4 (Liberty tables at a 10 ps edge and each table's
  second load point). They are freed for
  hold repair alone. Every hold buffer of the new layouts is one of them.
- The port buffers are BUFx2 LVT, the smallest buffer of the base flavour,
  where the flow took an SLVT BUFx3 that sped up the token inputs by about
  4 ps at FF.
- The last hold round loads the fast corner alone, as sign-off times hold,
  and aims at 10.5 ps in both revisions, in place of 10 and 11 ps. The
  revision's extra picosecond had stood for the 0.4 ps by which the flow's
  two-corner sessions read the shift-mode port paths better than sign-off,
  because the port budgets count from a reference register chosen over both
  corners' arrivals. In a session with the fast corner alone the reference
  is sign-off's: the two-corner session of the new base read those paths
  at +9.92 ps, the fast-corner session and sign-off at +10.54 ps. The
  round holds data edges to 145 ps at the fast corner, which stands for the
  slow corner's 320 ps limit (the kit's buffers switch about 2.2 times
  faster there under a heavy load). A first run without it put five
  HB1xp67 in front of SRAM write-data pins that broke the slow limit (323
  to 379 ps). The two-corner session that follows then resized them and
  left the revision's hold at +8.9 ps. A second effect of two-corner
  sessions, a divided clock that takes the slow corner's latency up to its
  gate, does not show here: ``ctl_clk`` paths read the same at FF in
  both kinds of session (+10.94 ps worst into ``ctl_clk``).

Ruled out, with the reason:

- The channel branches and the root delays, 4.1 and 0.8 um2 together. The
  top buffers need their BUFx16f for the 60 ps limit, and the loop that
  sets the lead used two and one of the six delay buffers it may place.
- Power recovery to downsize and swap back to LVT. ``repair_timing
  -recover_power`` took back every move on the routed base of Release 1.0,
  at 100 percent with a setup margin of 15 ps and at 50 percent with none.
  The SLVT share fell anyway, from 3.9% and 9.8% to 2.6% and 2.3%, since
  the leaner tree left setup repair less to do.
- The revision's own chain order. Its chains keep the base's order, because
  its netlist is frozen, so its scan links still take 169 hold buffers
  against the base's 29.

After
-----

The release layouts, in the same rows (points of the free area):

============================================  ======================  ======================
Cause                                         Base                    Revision
============================================  ======================  ======================
synthesized cells taken out                   203 / -13.2 / -0.14     227 / -14.3 / -0.17
synthesized cells resized                     9,599 / +22.0 / +0.23   9,670 / +26.0 / +0.31
clock, flop tree                              523 / 109.1 / 1.16      577 / 118.6 / 1.40
clock, channel branches                       14 / 3.6 / 0.04         14 / 4.0 / 0.05
clock, root delays                            2 / 0.5 / 0.01          1 / 0.3 / 0.00
hold, token inputs                            151 / 12.7 / 0.13       221 / 16.9 / 0.20
hold, other port paths                        13 / 1.1 / 0.01         15 / 1.2 / 0.01
hold, scan links                              29 / 1.7 / 0.02         169 / 10.0 / 0.12
hold, macro inputs                            0 / 0.0 / 0.00          0 / 0.0 / 0.00
hold, reset inputs                            2 / 0.2 / 0.00          5 / 0.3 / 0.00
hold, register to register                    185 / 12.8 / 0.14       165 / 11.8 / 0.14
placement buffers                             1,657 / 123.9 / 1.32    1,735 / 131.4 / 1.55
setup and electrical repair                   443 / 30.4 / 0.32       502 / 34.2 / 0.40
port buffers                                  389 / 28.4 / 0.30       389 / 28.4 / 0.34
scan enable tree, scan-out buffers            280 / 28.3 / 0.30       280 / 28.3 / 0.34
taps and end caps                             1,084 / 31.6 / 0.34     979 / 28.5 / 0.34
routed, cells and taps                        30,453 / 4,527.6        30,709 / 4,559.9
utilization                                   48.18%                  53.92%
============================================  ======================  ======================

The hold buffers are 160 HB1xp67, 71 HB2xp67, 85 HB3xp67 and 64 HB4xp67 in
the base, and 329, 86, 115 and 45 in the revision.

=====================================  ============  ============  ============  ============
Figure                                 Base, 1.0     Base          Rev., 1.0     Revision
=====================================  ============  ============  ============  ============
cells, placed                          29,622        29,369        30,275        29,730
cell area with taps (um2)              4,670.4       4,527.6       4,705.0       4,559.9
utilization, routed                    49.70%        48.18%        55.64%        53.92%
hold buffers                           472           380           900           575
hold buffer area (um2)                 41.5          28.5          69.6          40.2
SLVT share                             3.9%          2.6%          9.8%          2.3%
setup, SS, sign-off (ps)               +51.7         +50.6         +59.4         +48.4
hold, FF, sign-off (ps)                +10.1         +10.5         +10.5         +10.6
clock transition, SS, worst (ps)       53.7          52.0          51.1          50.9
SRAM clock lead, SS / FF (ps)          40.6 / 18.1   38.7 / 17.4   34.4 / 13.0   34.7 / 10.4
power, workload, TT (mW)               54.3          54.0          54.6          54.3
leakage, TT (mW)                       1.082         1.073         1.103         1.072
=====================================  ============  ============  ============  ============

Release 1.0's leakage comes from ``signoff run --only power`` on its
layouts (DEF equal to the record's), whose power equals the record's. The
register-to-register hold buffers of the base rose from 35 to 185, since the
leaner tree spreads the leaves' arrivals a little more. The revision's
setup at SS fell from +59.4 to +48.4 ps, which stays above the flow's 15 ps
repair margin, and its SRAM clock lead at FF is 10.4 ps, at the bottom of
the plan's 10 to 20 ps. No hold buffer stands at a macro input in either
revision.
