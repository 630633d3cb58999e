Clock transition limit
======================

The clock tree was built for a transition of 60 ps at every pin of the clock
network (Mataro-HB plan, section Clock tree), but the constraints did not
state it, so no check held a layout to it. Both modes' constraints now carry
``set_max_transition -clock_path 60`` on their clocks, and the clock check
reads the transition at every pin of the tree: the pins of every buffer,
inverter and clock gate from ``clk`` down, and the clock pins of the flops
and macros. It runs at each corner and mode on the final layout, one corner a
session with the extracted parasitics, and ``make signoff`` fails where a pin
is over.

The layouts of record
---------------------

The check failed on both layouts of record, at the channel branches of the
macro clock only::

   FAIL slow func clock slew: 17 of 14051 clock pins over 60.0 ps, worst 86.9 ps at channel_clock_0_mouth/A
   FAIL typical func clock slew: 8 of 14051 clock pins over 60.0 ps, worst 82.4 ps at channel_clock_0_mouth/A
   FAIL slow func clock slew: 14 of 13874 clock pins over 60.0 ps, worst 80.6 ps at channel_clock_3_top/A

The first two lines are the base, the third the revision. At the slow corner
the pins over the limit in the base were the inputs of the four mouth buffers
(77 to 87 ps), the inputs of the four top buffers (65 to 66 ps), the top
buffers' outputs (62 to 63 ps) and one input of the flop tree (60.3 ps).

Each branch had three buffers: one beside the clock pin that drove all four
mouths over a trunk of 182 um, a mouth buffer at the top of the band, and a
BUFx12f at the top of the channel, 166 um of wire higher, which drove the two
macro clock pins. The channel wires were meant to have double width, but the
router laid every one of them at the default width (each segment is marked
TAPER in the DEF), so each was 2.1 kOhm. Over such a wire no driver gives
60 ps at the far end at the slow corner.

Fix
---

* Two more rows at the middle of each channel, made like the two at its top,
  take a BUFx12f halfway up (``channel_clock_N_middle``). No wire of a branch
  now runs more than 83 um.
* The trunk rises from its root beside the clock pin to a BUFx16f at the top
  of the band (``channel_clock_feed``), which drives the four mouths along the
  band.
* The top buffers are BUFx16f. A first run with BUFx12f left their outputs at
  61.3 to 62.0 ps at the slow corner, which the flow's electrical report
  showed.
* Two more buffers on each branch make it later, so the flops are held back by
  more delay buffers behind the root of their tree (two in the base, one in
  the revision, against one and one before). At most six are allowed.
* The tree builder takes a clock-path limit in the constraints as its aim at
  the register clock pins. Once the limit was stated, it aimed at 46.2 ps
  where it had taken the libraries' 32.6 ps, and built the flop tree with 394
  buffers where it had used 832 (base)::

     [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 46.2 ps at the
     registers (set_max_transition -clock_path, within twice the libraries' pace) ...

  That tree is leaner, but it changes the tree that the constraint was meant
  to describe, and with it the routed cell area fell 1.5% under what the
  locked outline was sized for: 48.4% (base) and 54.0% (revision) routed,
  outside the floorplan check's one-point window around 49.5% and 55%. The
  flow now gives the builder the aim the tree was built with
  (``clock_leaf_slew``, 32.6 ps), so the constraint holds the layout to
  60 ps without changing the tree.

The first run (``build/r1``) had BUFx12f at the top and failed as above on
the four top buffers' outputs only. The second (``build/r2``) met the limit
with the leaner tree and failed the routed utilization. The third
(``build/r3``) is the layout that the release takes.

Before and after
----------------

Worst transition of any clock pin, in ps, from the clock check on the final
layouts. The shift mode reads the same tree and gives the same worst figures.

===========  ========  ============  ========  ============  ==========
Corner       Mode      Base, old     Base      Revision,     Revision
                                                old
===========  ========  ============  ========  ============  ==========
SS           func      86.9          53.7      80.6          51.1
SS           shift     86.9          53.7      80.6          51.1
TT           func      82.4          45.3      72.3          41.3
TT           shift     82.4          45.3      72.3          41.3
FF           func      82.4          42.3      69.2          37.3
FF           shift     82.4          42.3      69.2          37.3
===========  ========  ============  ========  ============  ==========

The worst pin is now the input of ``clkbuf_2_0_0_clk``, a buffer of the flop
tree near its root, in both revisions and at every corner. The branches of
the macro clock read at most 51.1 ps (base, SS) at the outputs of the top
buffers, which drive the two macro clock pins (25 fF each). The second run,
with the leaner tree, read 51.1 and 50.8 ps at SS. The clock stage's own
figures, the insertion delay and skew, are in the Mataro-HB plan, section
Clock tree.

The check was seen to fail on a planted fault, a buffer input of the tree
raised to 90 ps in a copy of the fast corner's dump (``[[fault]]``
``slow_clock_edge`` in the base's sign-off configuration).
