Hold at the macro inputs, flow against sign-off
===============================================

On the layouts of record (Sign-off runs on the mixed-traffic netlist) the
revision's worst hold at the fast corner was +3.7 ps at sign-off, into
``g_bank[7]`` ``addr_in[7]``, where the flow's own timing of the same
database read +20.1 ps. The base read +8.8 ps at sign-off. This record takes
that path apart, gives the cause and the fix, and the figures before and
after.

The path, arc by arc
--------------------

The revision's final database was timed in the router at the fast corner,
once with the flow's own parasitics and once with sign-off's, and once each
with both corners loaded as the flow's stages load them and with the fast
corner alone as sign-off does. Loading both corners changed nothing on this
path (+20.10 and +3.66 ps either way). The whole difference came with the
parasitics:

=====================================================  ========  ==========  ======
Arc (FF, ps)                                           Flow      Sign-off    Change
=====================================================  ========  ==========  ======
``clk`` to ``channel_clock_root/A``                    6.4       6.4         0.0
``channel_clock_root`` cell                            14.9      14.9        0.0
trunk wire to ``channel_clock_3_mouth/A``              17.8      20.0        +2.1
``channel_clock_3_mouth`` cell (BUFx8)                 25.5      26.7        +1.2
channel wire to ``channel_clock_3_top/A`` (166 um)     22.3      30.0        +7.7
``channel_clock_3_top`` cell (BUFx12f)                 26.9      28.1        +1.2
wire to the macro's ``clk``                            3.6       3.7         +0.1
macro clock arrival                                    117.4     129.7       +12.3
launch clock, clock to QN, inverter                    163.5     163.9       +0.5
wire from ``_27582_/Y`` to ``addr_in[7]``              32.1      27.4        -4.6
data arrival                                           195.5     191.4       -4.1
hold slack (8 ps uncertainty, 50 ps macro hold)        +20.1     +3.7        -16.4
=====================================================  ========  ==========  ======

The derate on the macro (10% early) acts on its own timing arcs only, and
the macro's hold arc (50.0 ps) was the same in both. The difference lay in
the extraction of the long wires. The channel wire runs 166 um straight up
on M7 at 12.5 ohm/um, 2.1 kOhm in all, beside 7.4 fF of coupling to its
neighbours. Sign-off extracts with OpenROAD's engine, which cuts a net at
its vias and branches only, so the whole wire is one resistor, with half of
its ground capacitance at each end and all of its coupling at the far end.
The router's own extraction spreads the wire over 47 pieces. Putting 7.4 fF
at the end of 2.1 kOhm instead of along it adds 2.1 kOhm x 7.4 fF / 2 =
7.7 ps, which is the change on that arc. The trunk wire, 182 um with four
taps, gained 2.1 ps the same way. On the data side the router's extraction
read the M4 wire into the macro pin 4.6 ps slower. The platform's technology
LEF also gives the cuts no resistance, which sign-off sets from the
platform's RC settings (17.2 ohm for V1 to V3, less above). That added only
7 ohm to the channel wire.

Over the 416 data inputs of the eight macros, sign-off read the macro clock
3.6 to 12.3 ps later than the flow, one figure for each channel, and the
hold slack up to 14.7 ps (base) and 18.3 ps (revision) worse. The flow's
last repair had allowed 10 ps for this, as 18 ps of hold uncertainty at the
macro clock pins, which did not cover the revision's channel 3.

Fix
---

* The flow extracts each routed database from its DEF in OpenROAD, with the
  platform's extraction rules and the cut resistances of its RC settings, as
  sign-off does (``flow/extract.tcl``, a make step after the routed stage
  and after the ECO). The ECO repairs hold against those parasitics, and the
  final reports, clock dumps, path reports and hand-off views all read them.
  The extracted SPEF of the revision of record equals sign-off's byte for
  byte, apart from its date line.
* The extra hold uncertainty at the macro clock pins is gone. The ECO
  repairs every end to 10 ps at the fast corner, which is at least the base's
  margin of record.
* The channel branches were rebuilt for the clock transition limit (Clock
  transition limit), so that no clock wire of a branch runs longer than half
  a channel. That cut the extraction's difference at its source too.

Before and after
----------------

Flow and sign-off now read the same parasitics, so their hold agrees at
the macro inputs. Figures are the worst hold at the fast corner in the
functional mode, in ps.

====================  ==========  ==============  ==========  ==============
Layout                Flow, old   Sign-off, old   Flow, new   Sign-off, new
====================  ==========  ==============  ==========  ==============
base, macro inputs    +20.5       +8.8            +11.1       +11.1
base, all ends        +10.1       +8.8            +10.1       +10.1
revision, macro in    +20.1       +3.7            +9.9        +9.9
revision, all ends    +10.1       +3.7            +9.8        +9.4
====================  ==========  ==============  ==========  ==============

The new figures are from the layouts of the first release run. The
sign-off SPEF of each equals the flow's final SPEF byte for byte, apart from
the date line, and the macro inputs read the same hold in both. The revision's worst end at
sign-off is a shift-mode path from the ``csr_rready`` port (+9.4 ps), whose
input delay counts from the mean clock arrival. The flow reads it 0.4 ps
better, since it times both corners in one session, where that mean is taken
differently. The revision's hold at FF is back above the base's margin of
record (+8.8 ps), and it lies 0.7 ps under the base's new one. The last
repair aims at 10 ps, and the wires that its detailed route lays cost the
revision 0.2 ps on one macro input. Hold buffers number 472 (base) and 779
(revision), against 753 and 721.

The revision's repair target
----------------------------

The first release run signed the revision off at +9.4 ps, 0.7 ps under the
base's +10.1. The shortfall has two parts, both measured above: the flow's
two-corner sessions read the shift-mode port paths 0.4 ps better than
sign-off's one-corner sessions, since the port budgets take their reference
register from the clock arrivals of every loaded corner, and the repair's own
detailed route cost 0.2 ps on a macro input. The revision's last repair
therefore aims at 11 ps (``eco_hold_margin`` in the flow settings), and the
base's stays at 10 ps, which already signs off at +10.1 ps. The base's
layout is unchanged by this: its DEF and GDS equal those of the first run.

Hold at the fast corner, in ps, of the first release run (aim 10 ps) and
the release run (aim 11 ps); the flow's figures are from its final report,
sign-off's from ``signoff run`` on the same layouts:

=========================  ==========  ==============  ==========  ==============
Revision                   Flow, 10    Sign-off, 10    Flow, 11    Sign-off, 11
=========================  ==========  ==============  ==========  ==============
macro inputs, func         +9.9        +9.9            +11.0       +11.0
all ends, func             +9.8        +9.9            +11.0       +11.0
all ends, shift            +9.8        +9.4            +11.0       +10.5
=========================  ==========  ==============  ==========  ==============

The worst end at sign-off is now the shift-mode path from the
``csr_wdata[24]`` port into ``u_csr.inj_data[24]`` (+10.5 ps), and the worst
functional end is ``g_bank[6]``'s address input (+11.0 ps). The round
added 121 hold buffers (900 against 779), 7 um2 of cell area (4,676.5 against
4,669.2 um2 at sign-off) and 121 placed cells (30,275); setup at SS stays at
+59.4 ps, and the round's route took out the wires of 30 nets. The macro
clock pins' arrivals moved by up to 0.2 ps, and the revision's SRAM clock
lead is 34.4 ps at SS and 13.0 ps at FF (the lead table below is of the
first release run).

Fast-corner lead of the macro clock
-----------------------------------

The macros are clocked ahead of the flops' mean so that the lead covers most
of the macro's 50 ps hold and gives the read path the same time at the slow
corner. The branches were mostly wire, and wire delay does not scale with
the corner, so at the fast corner the lead shrank to 9.3 ps in the base,
under the plan's 10 to 20 ps. Each picosecond of lead lost there is a
picosecond of hold that the address, data and enable paths into the macro
must make up with delay. It costs no read time, because setup at the fast
corner has over 250 ps to spare, and the read path is timed at the slow
corner, where the lead stays about 40 ps.

With a buffer halfway up each channel the branches carry more cell delay and
shorter wires, so they scale with the corner like the flop tree. The lead,
the flops' mean arrival less the macro pins' mean, from the clock check's
dumps:

==========  ===============  ===============  ===============  ===============
Corner      Base, old        Revision, old    Base, new        Revision, new
==========  ===============  ===============  ===============  ===============
SS          41.3             49.4             40.6             34.5
FF          9.3              20.9             18.1             13.0
==========  ===============  ===============  ===============  ===============

The base's fast-corner lead is now inside the plan's 10 to 20 ps.

What was not done
-----------------

The extraction of the router was not tuned to agree with sign-off, since its
options give no way to lump a wire's coupling. The earlier stages (placement,
clock tree, global route) still estimate their parasitics and repair to the
2 ps hold margin; only the ECO reads the extracted layout. The shift-mode
port paths, whose budgets count from the mean clock arrival, still read up
to 0.4 ps better in the flow's two-corner sessions than at sign-off.
