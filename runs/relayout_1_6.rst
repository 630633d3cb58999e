Layouts of Release 1.6
======================

Release 1.6 changes the RTL (the staging register's POISON event and the
event transfer) and the shift constraints (``scan_en`` is no longer held by
case analysis), so every configuration is laid out again from netlists of
record of the changed RTL: the synthesis of 8f14cc9 gives 25,736 cells with
4,625 registers at 1.125 GHz (``netlist/mataro_hb.v``, and the same netlist
as ``netlist/mataro_hb_narrow.v``) and 25,375 cells at 1.25 GHz
(``netlist/mataro_hb_1250.v``), against 26,371 and 26,028 for Release 1.5's
RTL in the same synthesis. The 1.125 GHz grade carries no metal change any
more; its final layouts are the base layers with the input ports' hold
stages, as the derivative's and the 1.25 GHz grade's are. All runs are at
the flow's 8 threads, the 1.125 GHz and 1.25 GHz makes with ``-j2`` and the
derivative's beside them.

First layouts: the flow of Release 1.5
--------------------------------------

The 1.125 GHz base and revision and the derivative reached GDS with setup
at SS of +43.5, +36.4 and +58.4 ps and hold at FF of +10.6, +10.6 and
+10.3 ps in the flow's final report. The 1.25 GHz base passed global route
at +5.8 ps. The 1.25 GHz revision stopped at global route, as the flow
stops a run that is more than 10 ps short there::

   global route: setup -31.4 ps, hold 2.6 ps
   Error: 7_groute.tcl, 55 timing too far from met for the detailed route

Its worst ends were the enables of the staging register's nine clock gates
(``clockgate$_1`` to ``$_9``), all from ``u_stage.decode_count[2]``::

   12.1  156.3  123.9  386.9 ^ u_stage.decode_count[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
                -31.4   slack (VIOLATED)

The flop's QN drove an inverter beside it and the scan input of
``u_stage.land_stop[1]`` 35 um away: the chain is stitched along the clock
tree, and the revision takes the base's order on its own placement, so the
chain's wire hung on a functional net. The repair at global route found no
step that it kept (every row of its table taken back).

Second layouts: scan inputs buffered
------------------------------------

After the restitch, a scan input more than 20 um from a driver that also
feeds logic now gets a BUFx2 of its own beside the driver, before the tree's
repair (``flow/cts_scan.tcl``): 39 on the 1.125 GHz base, 76 on its
revision, 39 and 70 on the 1.25 GHz base and revision, 42 on the
derivative. The 1.25 GHz revision then read -1.5 ps after the tree and
-14.0 ps at global route, still past the gate. Its worst ends were the same
clock gates, now from ``u_stage.decode_start[1]`` through 22 cells::

                      273.9  273.9   clock network delay (propagated)
   ...
     9   11.0   63.6   42.4  910.8 ^ _28156_/Y (AO21x2_ASAP7_75t_SL)
                      167.7  967.7   clock network delay (propagated)
                      -53.5  900.6   library setup time
                              -14.0   slack (VIOLATED)

The gates are clocked about 100 ps ahead of the flops that they gate (167.7
against 263 to 274 ps), since the tree under each gate balances its flops
with the rest, and the enable paths lose that time. Placement times ideal
clocks, so it saw these paths with that time still in hand. Two trials
changed nothing: the repair at global route with ``set_opt_config
-area_per_period 10`` (again -14.0 ps, every step taken back), and a
synthesis with a clock-gating setup of 100 ps, which gave the same netlist
(25,375 cells, same area).

Third layouts: the clock gates' lead at placement
-------------------------------------------------

The 1.25 GHz grade's placement now gives the clock gates' clock pins a
latency of -100 ps (``clock_gate_lead``, ``flow/5_place.tcl``), the lead
that they take once the tree is built; the 1.125 GHz grade keeps 0, and its
layouts and the derivative's rebuilt with the checksums of the second
layouts.

================================  ================  ================
1.25 GHz grade                    Base              Revision
================================  ================  ================
global route, second layouts      +6.9 ps           -14.0 ps
global route, third layouts       +8.3 ps           +3.1 ps
extracted, after the hold round   +22.0 ps          +24.3 ps
final, after the recovery         +19.9 ps          +20.5 ps
================================  ================  ================

Two own checks then failed on the grade. The revision's SRAM clock lead
read 31.8 ps at SS, under the grade's band of 35 to 39 ps: the tree had
trimmed its branches within 2.6 ps of the 41 ps aim, and the routed wires
took about 9 ps off it, where Release 1.3's took 4. The base's timing views
failed at the chip by 0.84 ps at SS on ``out_tready`` (view setup against
the 445 ps budget), where the block's own slack reads +19.9 ps::

                      445.0  688.4 v input external delay
     1    1.2   20.6   27.4  739.9 v hold4518/Y (HB1xp67_ASAP7_75t_L)
    23   19.9  114.4   73.7  845.0 ^ _28357_/Y (AND3x2_ASAP7_75t_SL)
                      -56.3  872.2   library setup time
                               19.9   slack (MET)

The chip counts the port from the view's latest clock arrival (266.5 ps)
rather than the mean (243.4 ps). The hold round at FF had put an HB1xp67 on
the port's trunk for the skid register (+18.2 ps of hold with it), blind to
setup at SS, and the AND3x2 drives 23 clock-gate enables.

Fourth layouts: port paths and the revision's SRAM lead
-------------------------------------------------------

The ECO stage on the extracted layout now reads the functional constraints
once more with every port budget raised by 35 ps (``port_view_margin``) and
repairs the ends that then fail, so that the paths from and to the budgeted
ports keep what the chip's reading of the views takes from them. On the
1.25 GHz base it read -15.0 ps and repaired to +0.1 ps before extraction;
on every other layout it read 11.2 ps or more and changed nothing, and the
1.125 GHz layouts and the derivative rebuilt with the same checksums. The
base's views then passed at the chip (``out_tready`` +18.9 ps at SS).

The revision's SRAM lead took three runs:

==========================================  ===========  ================
Revision's SRAM branches                    Delays       Lead at SS, routed
==========================================  ===========  ================
aim 41 ps (third layouts)                   1            31.8 ps
aim 46 ps                                   2            40.6 ps
aim 43 ps, BUFx8 middle buffers (a trial)   2            41.8 ps
aim 39 ps, BUFx8 middle buffers             2            36.1 ps
==========================================  ===========  ================

With one delay buffer the routed wires took about 9 ps off the lead that the
tree had trimmed. With two, at an aim of 46 ps, two channels sat on the
weakest mouth buffer (BUFx5) and the lead could not come down into the band.
A BUFx8 in place of the BUFx12f half way up each channel slows every branch
by a few ps, so the trim keeps every channel within 1.3 ps of its aim with
mouths from BUFx6f to BUFx16f; at an aim of 39 ps the routed lead reads 36.1
ps at SS and 16.6 ps at FF, in the grade's bands, and the worst clock
transition 53.6 ps.

Final layouts
-------------

The flow's final report, one corner a session:

=============================  ========  ========  ========  ========  ========
Figure                         1.125     1.125     1.25      1.25      Narrow
                               base      rev.      base      rev.
=============================  ========  ========  ========  ========  ========
setup at SS                    +49.1     +36.4     +20.5     +20.5     +58.4
hold at FF                     +10.6     +10.6     +10.5     +10.5     +10.6
scan branch buffers            39        76        39        70        42
utilization, routed            48.25%    53.77%    48.17%    53.63%    48.56%
SLVT share                     2.4%      3.2%      2.4%      2.5%      2.3%
=============================  ========  ========  ========  ========  ========

Left as they are: the derivative's clock keeps 6.1 ps to the insertion cap and 4.9 ps
to the skew limit at SS, tighter than in Release 1.5 (9.5 and 12.2 ps), and
no change to its tree was tried. The transition check fails on the four
layouts of the grades, as it did on their released layouts, and the
derivative's data-pin guard was not tried on them.
