Clock tree of the narrow derivative, routed
===========================================

The first routed layout of ``mataro_hb_narrow`` met setup and hold, but its
SRAM clock branches failed the clock check: the transition at the channel
mouths and the SRAM clock lead at FF. Five more routed runs rebuilt the
branches; each is a whole ``make narrow-layout`` from the clock-tree stage
or earlier at 8 threads, read with the flow's extraction, one corner a
session (``make VARIANTS=narrow check-clock`` from run 4 on, the final
report's clock lines before).

=====  ====================================  ========  =======  =========  =======  ==============  ==========
Run    Branches                              Setup SS  Hold FF  Insertion  Skew SS  Lead SS / FF    Clock
                                                                SS                                  slew SS
=====  ====================================  ========  =======  =========  =======  ==============  ==========
1      one feed for four mouths, one end     +59.4     +10.6    331.1      35.7     about 25 / 3    63.7
       buffer for both pins, aim 40 ps
2      a feed for each row                   +51.0     +10.2    333.0      43.6     about 29 / 4    56.3
3      an end buffer for each pin, aim 55    +45.2     +10.6    332.5      48.7     about 38 / 11   under 60
4      aim 60, one delay buffer at most      +53.0     +10.6    331.2      52.2     39.7 / 8.2      52.2
5      BUFx12 delay, SLVT channel buffers,   +75.1     +10.4    339.9      61.0     52.1 / 15.2     52.2
       aim 70
6      the scan restitch mended (below)      +49.9     +10.5    337.4      63.3     50.6 / 14.0     67.1
=====  ====================================  ========  =======  =========  =======  ==============  ==========

Figures are in ps; "about" marks a lead taken from the final report's
ranges, before the clock check was run on these layouts.

Causes and fixes
----------------

- Run 1. One BUFx16f at the band's middle fed all four mouths over about
  195 um of wire, and the mouths' inputs read 63 to 64 ps at SS once routed,
  over the 60 ps clock-path limit. Each row's two mouths now have a feed of
  their own.
- Runs 1 to 3. The routed branches trail their placement estimate by about
  34 ps at SS and at FF, where the flops trail theirs by about 14 ps. The
  router lays the channel wires at the default width on M7, although they
  carry a rule of double width and spacing, and wire delay does not shrink
  at FF as cell delay does, so the lead at FF is only about a fifth of that
  at SS. Each 25 fF macro clock pin now has an end buffer of its own, which
  takes about 7 ps off the branch.
- Run 4. With the branches aimed 60 ps ahead at placement, the lead at FF was
  8.2 ps, under the 10 ps target. A second delay buffer behind the root
  would take the insertion to about 350 ps. The one delay buffer is now a
  BUFx12 (about 8 ps slower than the BUFx12f at SS), the middle and end
  buffers in the channels are SLVT, and the mouths are aimed 70 ps ahead.
- Run 6. Equivalence of run 5's layout failed (``u_csr.inj_data[17]``, the
  read data bit 17 and every bank's ``wd_in[17]``). The scan restitch along
  the clock tree walks back from each scan-out port to the last flop, and in
  this layout the placement's repair had hung a scan-out buffer on a
  functional inverter of the last flop's output (chain 3, ending on
  ``u_csr.inj_data[17]``). The walk passed through
  the inverter and moved its input to the new last flop, so the inverter
  read ``u_near_buf.ring_data[16]``. The walk now stops at a net with other
  loads (``flow/cts_scan.tcl``). ``make equiv`` on the placed netlist was
  equivalent and on the clock-tree stage's netlist not; after the fix the
  base layers are equivalent again. The layouts of both grades never passed
  through such a net, so their checksums are unchanged (release record
  Release 1.5).
- Run 6. Its routing left one middle buffer's input at 67.1 ps at SS, behind
  a BUFx8 mouth that the trim had picked to slow its branch. The mouths are
  now BUFx12f or BUFx16f only.

The final layout is run 7, with the mouths limited to BUFx12f and BUFx16f.
Its branches lead by 78 ps at placement, 8 ps beyond the aim, and routed:

====================================  =========  =========  =========
Figure (``check-clock``)              SS         TT         FF
====================================  =========  =========  =========
core insertion (limit 350 ps)         340.5      259.8      215.1
control insertion (limit 420 ps)      335.7      255.3      210.0
skew, SRAM pins included (80 ps)      67.8       39.9       24.6
SRAM clock lead (10 ps at FF)         58.1       31.3       16.1
clock transition, worst (60 ps)       51.9       43.8       43.9
====================================  =========  =========  =========

Setup at SS is +54.9 ps and hold at FF +10.6 ps in the flow's final report,
the router left no violation, and the base layers are equivalent to the
RTL's synthesis (``make equiv`` on ``build/narrow/base_layers.v``).

What was not tried: a router setting that keeps the channel wires at the
double width of their rule, which would take wire delay off the branches
and lead at FF; and a second delay buffer, which the insertion cap does not
leave room for. The insertion at SS keeps 9.5 ps to its cap and the skew
12.2 ps to its limit, the narrowest margins of the derivative's clock.
