Where the 1.25 GHz grade's SLVT cells sit (Release 1.3)
=======================================================

Release 1.3 closed the 1.25 GHz grade with SLVT on 33.6% of the base's
cells and 16.4% of the revision's, from the same netlist of record. Before
the leakage recovery we counted where those cells sit in each revision's
final layout of Release 1.3 (``9_ports_shift.def``, rebuilt from main with
the record's checksums ``4fabb33d`` and ``67b1df2b``), by the class of the
worst setup path through each cell at SS, by its slack, and what the cells
leak at TT and at SS (100 C).

The figures come from ``make GRADE=1250 vt-census`` (``flow/vt_census.tcl``,
one corner a session with the extracted parasitics read ahead of the
constraints, as sign-off reads them; ``flow/vt_census.py`` makes the
tables). Cells are counted as the floorplan check counts the SLVT share:
standard cells other than taps, fillers and decaps. The classes are those of
``flow/path_classes.tcl``, with paths into a clock gate's enable as a class
of their own, and a cell belongs to the class of its worst path where that
is under 60 ps.

SLVT cells by class and slack
-----------------------------

================================  ==========  ==========
Worst setup path at SS            Base        Revision
================================  ==========  ==========
SRAM to bank register             68          54
near-buffer select into hb_stage  287         315
input ports                       9           5
clock gate enable                 397         345
other paths                       1,563       1,563
no path under 60 ps               7,610       2,626
all SLVT cells                    9,934       4,908
================================  ==========  ==========

The other classes hold no SLVT cell under 60 ps. "Other paths" are mostly
``u_near_buf`` into itself or ``u_stage``, ``u_stage`` into the bank
addresses and ``u_out``, and ``u_copy_seq``.

=============  =====  ========
Slack at SS    Base   Revision
=============  =====  ========
20 to 30 ps    135    139
30 to 40 ps    282    284
40 to 60 ps    1,907  1,859
60 to 100 ps   5,155  1,933
100 to 200 ps  2,345  661
200 ps and up  110    32
=============  =====  ========

Under 60 ps the two revisions hold nearly the same SLVT (2,324 and 2,282
cells). The base's surplus lies on paths with 60 ps or more of slack: 7,610
cells against 2,626.

Leakage
-------

=====================  =======  ========  =======  ========
Leakage (mW)           TT base  TT rev.   SS base  SS rev.
=====================  =======  ========  =======  ========
SLVT cells             0.0939   0.0498    0.5899   0.3080
LVT cells              0.0257   0.0305    0.2508   0.2989
RVT cells              0.0003   0.0003    0.0049   0.0049
standard cells         0.1199   0.0806    0.8455   0.6119
eight macros           1.0312   1.0312    1.0312   1.0312
block                  1.1511   1.1118    1.8767   1.6431
=====================  =======  ========  =======  ========

The macros' figure comes from their typical view at every corner, so the SS
block total is an estimate. SLVT carries 78% of the base's cell leakage at
TT and 70% at SS. Taps, fillers and decaps have no timing view and are not
counted, which leaves out the gate leakage of the decaps.

Why the base holds twice the revision's SLVT
--------------------------------------------

We read the setup repairs' logs of each stage and compared the flavour of
every cell between the stage databases. Both revisions start from the
netlist of record's 3,577 SLVT cells.

=================  ========  ===================  ===============  =========
Stage              Revision  Setup at SS (ps)     SLVT cells       Net gain
=================  ========  ===================  ===============  =========
placement          base      +28.8                3,577 to 4,145   +568
placement          revision  +28.0                3,577 to 3,456   -121
clock tree         base      -17.7 to +2.7        4,145 to 6,830   +2,685
clock tree         revision  -3.1 to -1.6         3,456 to 4,886   +1,430
global route       base      -13.3 to +8.7        6,830 to 9,934   +3,104
global route       revision  -19.4 to +6.4        4,886 to 4,908   +22
hold and ports     both      no setup repair      unchanged        0
=================  ========  ===================  ===============  =========

Of the base's 5,026 extra SLVT cells, 3,082 came at global route, 1,255 at
the clock tree and 689 at placement. At global route the base's Vt round
took the repair's own figure from -13.3 to +0.3 ps and kept 4,559 swaps
("Resized 4559 ... 4559 VT"); the failing-path round then sized 67 cells.
In the revision the Vt round changed nothing and was taken back (the repair
ended worse than it began), and 119 sized cells closed the path. The
revision's worst path at that point already had 20 of its 22 cells in SLVT,
the other two being its flops, so a Vt round that works from the worst end
found nothing to swap. Area plays no part: every round logged room to
spare (102% of the cell area free in the base, 80% in the revision), and a
swap keeps the footprint.

The repair never gives a swap back once a later stage leaves the path with
room. The cells that the clock-tree and global-route rounds swapped in the
base mostly sit on paths that routing and the later sizing left with 60 ps
or more, so they are the recovery's first candidates. From placement to the
final layout the base's block leakage at SS rose from 1.548 to 1.876 mW,
the revision's from 1.535 to 1.643 mW (stage databases read without
constraints, within 0.3 uW of the census).

What was not measured: the fast corner; the classes at TT, where no cell
is under 60 ps; the divider's flop (``u_clk_div.en_q``) counts as a logic
cell here, since its output drives the clock gate's enable, which is a data
pin to the timer.
