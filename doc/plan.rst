Mataro-HB plan
==============

Mataro-HB is the history buffer and copy engine of one LZ decompression
engine. It takes literal and match tokens from the entropy decoder on its west
edge, keeps the last 64 KB of each stream in eight SECDED-protected SRAMs,
carries out matches as 16-byte read beats and sends the decompressed stream
east as 128-bit AXI4-Stream. It is one flat ASAP7 block (``mataro_hb``) with
eight fakeram7_2048x39 macros, built for 1.125 GHz. The requirements' first
estimate was about 50,000 cells. Synthesis gives 25,892 at
``NEAR_BYTES`` = 192 with the four-word staging register, and the
specification's cell limit of 50,000 is that planned size doubled as a
ceiling (section Size).

What is seen at the ports and registers is specified in the Mataro-HB
interface. This note gives how the block is built and derives its sizes,
margins and budgets from the kit's figures and from the synthesis of record.
Both revisions are now routed, so the figures that rest on layout are the
measured ones, each with the run record in ``runs/`` that gives it. Figures that rest on the macro's typical-only timing view remain
estimates.

Data flow
---------

A token is registered at the west edge and decoded by the copy sequencer. A
literal token passes two delay registers on its way to the staging register,
so that it lands as late as a match beat. A match is split into
beats of 16 bytes from its first byte, so a beat may start at any lane and run
into the next word. A beat whose distance is at most
``NEAR_BYTES`` is served from the near buffer, and any other beat reads up to
five banks. Each bank corrects its word and registers it, and the words are
then rotated onto the destination lanes and merged into the staging register.
Every byte made goes into the near buffer and out through the output
register, and every completed word is written to the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Job
   * - ``hb_tok_in``
     - token register and skid at the west edge
   * - ``hb_copy_seq``
     - token decode, beat split, source choice (SRAM or near buffer), bank
       rows, rotation and replication, read and write slots
   * - ``hb_bank`` (8)
     - macro wrapper ``hb_sram``, address, enable and write-data registers,
       SECDED encoder and decoder, corrected-word register, error injection
   * - ``hb_align``
     - rotates 16 of the 20 bytes of a beat's five words onto the destination
       lanes, with their poison flags
   * - ``hb_near_buf``
     - the last ``NEAR_BYTES`` bytes in flops and a byte select per lane
   * - ``hb_stage``
     - four aligned 16-byte words with per-byte poison, and the literal delay
       registers
   * - ``hb_out``
     - AXI4-Stream output register and skid
   * - ``hb_csr``
     - AXI4-Lite slave and registers on ``ctl_clk``
   * - ``hb_evt_xfer``, ``hb_err_count``, ``hb_inj_ctl``
     - status events, error counters and error injection on the core side
   * - ``hb_clk_div``, ``hb_icg``, ``hb_rst_sync``
     - wrappers around the clock gate and the reset synchronizers

``NEAR_BYTES`` is 192. The near buffer and its select dominate the area, so
the depth was chosen at trial synthesis from 64 to 192 bytes in steps of 16.
Every depth gives far fewer cells than the planned 50,000 (17,795 at 64,
20,072 at 128 and 22,103 at 192, before scan, clock tree and repair), so we
took 192, the nearest. The run record Trial synthesis gives every depth.

Size
~~~~

The requirements' estimate of about 50,000 cells came before trial
synthesis. At ``NEAR_BYTES`` = 192 synthesis gave 22,103 cells with the
two-word staging register and 25,892 with the four-word one (section
Pipeline). Scan, the clock tree and repair add about a quarter in layout. We
took 25,000 as the planned size and doubled it as a ceiling, so the
specification's cell limit is 50,000.

Pipeline
--------

Edges are counted from the token handshake (edge 0). For a match read from
SRAM:

====  ========================================================================
Edge  Stage
====  ========================================================================
0     token in ``hb_tok_in``
1     ``hb_copy_seq`` holds the beat (source offset, bank rows, rotation), and
      the banks hold its address and enable
2     the banks read (read slot)
3     each bank registers its corrected word and uncorrectable flag
4     rotated and merged bytes are loaded into ``hb_stage``
5     output register, for a word that the beat completes
6     output register, for a partial word
7     the completed word is written to its four banks (write slot)
====  ========================================================================

Every item lands in ``hb_stage`` at edge 4, three edges after it was in the
beat register. A near copy reads the near buffer with a select that is
registered at edge 2 and lands from the same decode stage as a bank beat. A
literal token passes two delay registers (edges 2 and 3). Items therefore
land in the order in which they were issued, and no kind has to wait for
another.

The register at edge 3 is the fallback of section Critical path, taken before
layout. Trial synthesis timed the one-cycle path from the macro through
decode, rotation and merge at 848 ps before any floorplan wire, against a
period of 889 ps. Each bank now registers its corrected word at the mouth of
its channel, and the rotation and merge get a cycle of their own for the wire
across the band.

Read slots and write slots alternate, so a read beat never meets a write in a
bank, and a match beat waits at most one edge for its read slot. The new
register lies behind the macro, so the macros read and write on the same edges
as before. A literal is issued on any edge, also right after a bank beat. The
macro drives ``rd_out`` unknown after a cycle without a read, so the bank
takes the word at the edge after the read, and ``hb_stage`` takes it from the
bank's register at the next edge. The room rule below makes sure that it
always can.

With ``NEAR_BYTES`` at 192 the nearest read from SRAM is 193 bytes back, so a
beat that fills output word ``D`` (16 bytes) reads words ``D-13`` and
``D-12``. Each of them is written no later than the edge at which the word
two after it (``D-11`` or ``D-10``) enters the write registers of the same
four banks, and both of those have left the staging register, which holds
words from ``D-3`` on, before the beat for ``D`` is issued. A read therefore never meets a word whose write is
pending.

The copy pipeline was model-checked before its RTL was written (Protocol and
pipeline models). The model found one fault in the first plan. Its room rule
compared an item's staging word with the oldest word as registered, so a
literal after a match beat waited one edge while the old word left. The rule
now counts a word that leaves at the same edge as gone. The model also fixed
these rules, which the RTL follows:

- Match beats, from SRAM or the near buffer, are loaded only on the edge
  before a read slot, and literals on any edge. The slot parity counts from
  the end of the core reset.
- An item is issued only when its last staging word is at most three past
  the oldest word that the staging register holds after the edge.
- A word leaves the staging register once its last bytes have gone to the
  output and it has been copied into the bank write registers. These hold it
  until the first write slot at least two edges after it was completed.
- ``NEAR_BYTES`` must be at least 78, so 80 in steps of 16, since reads
  from SRAM are safe from 79 bytes back (section Mixed traffic).
- The output register is loaded only when ``hb_out`` holds fewer than two
  beats, so a register and one skid entry are enough and ``out_tready``
  drives no load logic.

Mixed traffic
~~~~~~~~~~~~~

The first pipeline loaded a literal into ``hb_stage`` two edges before a bank
beat issued at the same time, and a near beat one edge before it. To keep
stream order, a literal could not follow a bank beat at the next edge, and
took the edge on which the next match beat could have been issued. Literals
alternating with matches from SRAM then moved one token every two cycles, 4.0
bytes per cycle with 8-byte literals and 8-byte matches (Mataro-HB design
review, row C1).

Every item now lands three edges after the beat register, so a literal may
follow any beat at once. A match beat also carries 16 bytes from any start
lane, as a literal does, instead of stopping at the end of its word. Without
that, an 8-byte match that crosses a word boundary takes two read slots, and
alternating tokens fall back to 4.0 bytes per cycle at most start offsets.
The rotation gives lanes below the first lane the bytes 16 further on, and
the near buffer moves its two-word window one word up when the first source
byte lies in the word ``d div 16`` back. The room rule is checked at issue, three edges
before the item lands, so with two words it held back back-to-back literals
to half rate. The staging register therefore holds four words, and an item
may be issued while its last word is up to three past the oldest.

The near buffer is read in the cycle in which a beat lands, with its select
registered one edge earlier, and each item is written into it at the edge at
which it lands. A near beat therefore sees every byte that landed at an
earlier edge, including a literal issued one edge before it. Bytes that the
beat makes itself come from the replication of overlapping copies.

Three words would already give full rate with ``out_tready`` high. The
fourth keeps the rate through short stalls of the output, while the oldest
word waits to be sent and later items are still landing. The oldest word is
the next word to retire, counted whether it holds bytes yet or not, so the
rule has a value when the register is empty. A last token without bytes
after a word that was sent complete gives an empty last beat, as the
specification allows.

The deeper register moves the nearest word that a read from SRAM may meet.
When a beat for output word ``D`` is issued at edge ``B``, the staging
register holds words from ``D-3`` on. A word copied into its bank write
register before ``B`` is written at the latest at ``B``, so the read at the
next edge can only meet a word copied at ``B`` itself, which was completed
at ``B-1`` by an item issued at ``B-4``. That item can be a match beat that
starts at lane ``s`` of the word and completes it. With a literal, a match
beat and a literal at the three edges between, the beat issued at ``B``
holds bytes 48 to 63 after that item's first byte and reads the word from up
to ``63 + s`` bytes back, 78 at lane 15. Across streams a word can also wait
behind earlier words of its bank group, but only as the first word of its
stream, which gives 64 bytes at most. ``NEAR_BYTES`` must therefore be at
least 78, so 80 in steps of 16. The copy-pipeline model shows the case at
its own scale (Protocol and pipeline models), and a build at 64 fails the
testbench with a read from 67 bytes back. At 192 the block has 114 bytes to
spare.

A word is sent when it is complete or the stream ends. Otherwise the output
register is loaded with the bytes made so far no later than two edges after
the oldest of them entered the staging register, and the rest of the word
follows in a later beat. SRAM writes are always whole words (or the last word
of a stream), so a copy at distance 65536 still finds the old bytes of the word
being built.

Latency
~~~~~~~

The interface bounds the latency of every token at 7 cycles without
contention. The edges at which the output register is loaded are:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Token
     - In stage
     - Whole word
     - Partial word
     - Read slot wait
     - Worst
   * - literal
     - 4
     - 5
     - 6
     - none
     - 6
   * - match, distance up to ``NEAR_BYTES``
     - 4
     - 5
     - 6
     - 1
     - 7
   * - match from SRAM
     - 4
     - 5
     - 6
     - 1
     - 7

The start offset matters only through the word. A first beat that fills its
word to the end or holds the stream's last byte is sent one edge after it
lands, and any other two edges after. Matches from SRAM and the near buffer use the whole bound, so no other
stage can be added on their path. The latency run (``+test=latency``)
measures a worst latency of 7 cycles: 6 for a literal, 7 for a near copy and
7 for a copy from SRAM (Sign-off runs on the mixed-traffic netlist).

Throughput
~~~~~~~~~~

A read slot and a write slot move one aligned 16-byte word, so copies run at
16 bytes per two cycles, 8 bytes per cycle, or 9.0 GB/s at 1.125 GHz. Back to
back 8-byte literal tokens give the same rate, since the staging register
takes a token that crosses a word boundary in one cycle. A match beat carries
16 bytes at any start offset, so a match of ``L`` bytes takes ``ceil(L/16)``
read slots. A 4096-byte match takes 512 cycles, 8.0 bytes per cycle, and the
goal of 7.9 bytes per cycle holds for every match of 1,170 bytes and more,
whatever the length of its last beat.

Literals and matches in any mix keep the same rate (section Mixed traffic).
An 8-byte literal is issued on the edge after a match beat, and the next
match beat on the edge after that, which is again the edge before a read
slot. So alternating 8-byte literals and 8-byte matches move 16 bytes every
two cycles at any distance.

The workload run (``+test=workload``) measures 8.00 bytes per cycle for
back-to-back literals, 7.98 for copies and 8.00 for 8-byte literals
alternating with 8-byte matches, over six distances and every start lane
(Sign-off runs on the mixed-traffic netlist).

Memories
--------

The window is word-interleaved over the eight macros. Word ``w`` of the
stream (stream offset modulo 65536, divided by 4) is stored in bank
``w mod 8`` at row ``w div 8``, an 11-bit row of the 2048-word macro. A
16-byte read beat at any source offset covers at most five consecutive words,
hence five banks, and an aligned 16-byte write covers banks 0 to 3 or 4 to 7.

Each 32-bit word is stored with seven check bits of a (39,32) Hsiao code, which
fills the 39-bit macro word exactly. The decoder sorts a syndrome into three
classes: zero (clean), equal to one column of the code (one bit corrected), and
anything else (uncorrectable, the word's bytes are poisoned). The columns are
given in the Mataro-HB interface, section Errors and poison.

A word that holds a poisoned byte is written with all seven check bits
inverted. Its syndrome is 1111111, which has weight 7 and is not a column, so
it falls in the third class. One further upset gives weight 4 or 6, which
still falls there. Two further upsets can give weight 1 or 3 and read back as
a corrected word, the same exposure as a triple error in a clean word.

The kit's simulation model of the macro ORs each write into the old word. We
simulate with our own model, in which a write replaces the word, a read in a
write cycle returns the old word and ``rd_out`` is unknown after a cycle
without a read. A check under ``checks/`` holds its ports to the macro's LEF
and Liberty.

Clocks
------

=============  ========  =========  ==========================================
Clock          Period    Source     Drives
=============  ========  =========  ==========================================
``core_clk``   0.8889    ``clk``    every register except the control side
               ns
``ctl_clk``    1.7778    divided    ``hb_csr`` and the control reset
               ns        from
                         ``clk``
``scan_clk``   10 ns     ``clk``    every register, in scan shift
=============  ========  =========  ==========================================

``ctl_clk`` is the output of a clock gate in ``hb_clk_div``. Its enable is a
flop on ``core_clk`` that loads ``ctl_phase`` and not itself, so the gate
passes a core pulse only if it did not pass the previous one. The chip's clock
controller drives ``ctl_phase`` to every engine and to the host, which fixes
the phase of the divided clock at the boundary. The divider has no reset. In
the constraints ``ctl_clk`` is a generated clock on the gate output with edges
1, 2 and 5 of ``core_clk``, so it is high for 444 ps in every 1778 ps and its
rising edges fall on every other core edge. Paths between the two clocks are
timed as ordinary single-cycle paths at 889 ps, with no exception.

Every event between the clocks is held until the other side has sampled it. A
core event stays pending until the control side acknowledges it, and a control
command becomes a single core-cycle pulse on the core side. The transfers and
their order are listed in the Mataro-HB interface.

Uncertainty is 27 ps for setup on ``core_clk`` and ``scan_clk``, 53 ps on
``ctl_clk``, and 8 ps for hold. The slow corner is SS (0.63 V, 100 C) and the
fast one FF (0.77 V, 0 C), with 5% OCV on cells and nets. The macro has only a
typical Liberty view, so it carries a 10% derate at both corners.

Clock tree
~~~~~~~~~~

The clock pin sits in the middle of the south edge. A trunk runs east and
west along the band, and the flops hang from it in local clusters. Each of the
four channels gets its own branch, which runs up the channel to the clock pins
of its two macros. The branches hang on a trunk of their own, driven by a
buffer next to the clock pin, so they add no load to the flop tree. The trunk
rises to a BUFx16f at the top of the band, which drives the four channel
mouths along the band.

The macro clock pins are the farthest sinks. They lie 164.7 um above the
macro's bottom edge, about 280 um of route from the clock pin for the outer
channels, while the farthest flop is about 140 um away. Yet the macros must be
clocked about 40 ps ahead of the flops. That gives 40 ps to the read path and
covers 40 of the macro's 50 ps hold.

A buffer in the band cannot drive the clock pins. Each pin loads 25 fF, and
the 167 um of channel wire up to it adds about 30 fF and 2.1 kOhm. A first
try that hung both pins on a BUFx16f at the mouth gave 606 ps at the pins
with placement parasitics (Clock tree with early macro branches). A buffer
at the channel top, fed over the whole channel, still gave 65 to 87 ps at
the slow corner on the extracted layouts of record (Clock transition limit).
The constraints limit
the transition at every pin of the clock network to 60 ps (Clock transition
limit). Each channel therefore has a BUFx16f in two short rows at its top,
next to both clock pins, and a BUFx12f in two rows halfway up, so that no
wire of a branch runs more than 83 um. A mouth buffer in the band drives the
lower half (section Floorplan). The router lays these wires at the default
width, although they carry a rule of double width and spacing. The mouth
buffers (BUFx6f to BUFx16f) are sized to trim each branch to the 40 ps lead,
and up to six BUFx12f behind the root of the flop tree hold the flops back
where the branches are too slow (Clock tree with early macro branches). The
final layouts use two in the base and one in the revision.

The targets, and the arrivals on the final layouts at the slow corner
(Release 1.1):

=========================  ===================  ==========  ========  ========
Sinks                      Plan                 Limit       Base      Revision
=========================  ===================  ==========  ========  ========
core flops                 about 300 ps         350 ps      234.7 to  226.2 to
                           insertion                        247.1 ps  239.5 ps
macro clock pins           40 ps before the     inside the  194.5 to  193.6 to
                           core flops' mean     window      209.5 ps  204.3 ps
control flops              with the core flops  420 ps      240.1 to  228.4 to
                                                            243.2 ps  234.1 ps
all sinks of ``core_clk``  a 60 ps window       80 ps skew  52.6 ps   45.9 ps
every clock pin            60 ps transition     60 ps       52.0 ps   50.9 ps
=========================  ===================  ==========  ========  ========

The ranges are the late arrivals in the clock check's dumps of the final
layouts, and their extremes give the insertion and skew. The macro pins lead
the flops' mean by 38.7 ps in the base and 34.7 ps in the revision. The
branches still speed up less than the flop tree at the fast corner, where the
lead is 17.4 ps and 10.4 ps, inside the 10 to 20 ps of Clock tree with early
macro branches. The skew there is 26.8 ps and 19.9 ps. The worst transition
is at a buffer near the root of the flop tree in the base and at the top
buffer of channel 3 in the revision.

The tree builder aims the register clock pins at 45 ps, three quarters of
the 60 ps limit, and leaves the rest for the routed wires and the other
corners. Up to Release 1.0 it aimed at 32.6 ps, the pace of the libraries,
and then built the flop tree almost wholly of BUFx16f (609 of 809 buffers),
2.5 points of utilization in the base. At 45 ps it takes 523 buffers and 1.2
points, and the register clock pins read at most 43.9 ps (base) and 45.1 ps
(revision) at SS (Cell area by cause).
The sign-off run, which counts the registers without the macro pins, gives a
latency of 222.3 ps and 213.0 ps, a skew of 11.4 ps and 11.6 ps, and a worst
clock-pin slew of 30.0 ps and 30.5 ps at the typical corner (Release 1.1).

The divider's gate takes its clock from the trunk one level nearer the root
than the flop clusters, so its own delay is absorbed and the control flops
land with the core flops. The core-to-control paths then see ordinary skew,
and 177 ps (base) and 186 ps (revision) of the 420 ps cap stay unused.

Hold into the macros binds at the fast corner, where the lead over the
flops' mean is only 17.4 ps (base) and 10.4 ps (revision). Between single
pins it is less: the latest macro pin and the earliest flop differ by 7.6 ps
in the base and -2.0 ps in the revision at FF (25.2 and 21.9 ps at SS). The
macro's 50 ps hold and the 8 ps hold uncertainty, plus about 13 ps of
derate on the two clock paths, which share nothing below the clock pin,
must be covered by the lead and the launching path. A flop's clock-to-Q
alone (about 38 ps, SDFHx1 at FF) would miss by 20 ps or more, but every
macro input is driven through a gate of the bank's own logic (an inverter
on the address, an AO332x2 on the write data), and the final layouts meet
hold at the macro inputs with +10.8 ps (base) and +11.5 ps (revision) and
no hold buffer at any of them (Cell area by cause). The last stage repairs
hold to 10.5 ps on the extracted layout, with the same extraction,
constraints, derates and reconvergence credit as sign-off, so that its slack
equals sign-off's (Hold at the macro inputs, flow against sign-off). The
router's own extraction read the long channel wires faster and the hold at
the macro inputs up to 18 ps better. Repair pads only ends that miss their
margin.

That last round loads the fast corner alone, as sign-off's session for that
corner does, since hold binds there. With
both corners loaded, the port budgets count from a reference register chosen
over both corners' arrivals, and the shift-mode port paths read 0.4 to 0.6
ps better than at sign-off. It aims at 10.5 ps in both revisions, since its
own route moved a macro input by 0.2 ps once extracted. It holds data edges
to 145 ps, which stands for the slow corner's 320 ps limit, which it can't
see. That holds for the hold buffers it adds, whose edges are at most 2.19
times slower at SS in the kit's tables (318 ps for 145 ps), but not for
every cell: OAI22xp33 reaches 2.26. Setup and the electrical
limits are therefore checked again with both corners loaded, which found
no violation on the final layouts. At SS, hold reads +30.3 ps (base) and
+25.8 ps (revision) at sign-off. Hold delay is built from the kit's hold buffers
(HB1xp67 to HB4xp67), which give 1.6 to 2.3 times the delay per area of the
BUFx2 and BUFx4 used before. The port buffers are BUFx2, so the token inputs
no longer start with a fast SLVT BUFx3. The final layouts carry 380 (base)
and 575 (revision) hold buffers, against 472 and 900 in Release 1.0 and
2,769 and 2,875 for the same netlist with chains stitched before the tree
and every end padded (Hold buffers on the scan shift paths). The revision
needs more because it keeps the base's chain order, while its own tree puts
neighbours of a chain on other leaves (Cell area by cause).

Resets
------

Each reset is asserted low and asynchronous at its pin. It passes through a
two-flop synchronizer (``hb_rst_sync``) in its own domain, and every register
uses the synchronized reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. ``rst_n`` resets the core side and ``ctl_rst_n`` the
control side. The path from each reset pin to its synchronizer is bounded at
0.8889 ns. The minimum lengths (4 core cycles and 4 control cycles) and what
each reset alone does are given in the Mataro-HB interface, section Resets.

Pending status events live in core-clock flops that only the control side's
acknowledgement, or both resets together, clear. So an event survives a
control reset or a core reset alone, and only both resets active at the same
time after their synchronizers drop it.

Modes and scan
--------------

There are two modes. ``func`` covers mission mode and at-speed capture, with
``scan_en`` held low by case analysis and the scan paths cut by a commented
exception. ``shift`` is scan shift at 100 MHz on ``scan_clk``, with every port
timed at 4.0 ns. ``scan_en`` is left free there, so that the scan-enable tree
is timed into every scan flop's SE pin and every clock gate's test enable at
both corners, beside the shift paths and the functional paths at the shift
period.

The design has full scan in eight chains of 581 and 582 flops. The
synthesized netlist has 4,625 flops, 1,728 of them holding the near buffer's
192 bytes of 9 bits with poison, and the spare cells add 27 scan flops. The flops are swapped for SDFH after the floorplan and
stitched by location after the first global placement. After the clock tree
each chain is stitched again, in the order of a walk of the tree, so that
neighbours share a leaf buffer where they can and need no hold delay (Hold
buffers on the scan shift paths). A chain keeps its flops and ports, and the
revision takes the base's order. A scan input more than 20 um from a driver
that also feeds logic then gets a buffer of its own beside the driver, so
that the chain's wire does not load a functional path. Clock gates take ``scan_en`` on their test enable, so in shift
every register sees ``clk``. No chain ends on a synchronizer's first stage.
In capture the divider still passes at most every other core pulse, because
its enable can open the gate only after a closed cycle, even when scan has
loaded it with 1.

Threshold voltages
------------------

LVT is the base for logic, flops and clock buffers. Repair swaps cells to SLVT
by slack, and SLVT stays at or below 35% of cells. The decode, rotate and merge
cone behind the macros was planned in SLVT from the start. With the corrected
word registered in the bank (section Pipeline) it no longer needs that, and
the final layouts have 2.6% (base) and 2.3% (revision) SLVT cells (Release
1.1), against 3.9% and 9.8% in Release 1.0.

Floorplan
---------

::

   north: no pins (the revision removes a strip here)
   +-----------------------------------------------------------+
   | [B0>]c[<B1][B2>]c[<B3][B4>]c[<B5][B6>]c[<B7]              |
   | [B0>]c[<B1][B2>]c[<B3][B4>]c[<B5][B6>]c[<B7]              |
   | [B0>]:[<B1][B2>]:[<B3][B4>]:[<B5][B6>]:[<B7]              |
   |   eight macros in one row, upright, pins facing the       |
   |   5.05 um channels (:), clock rows (c) at the channel     |
   |   tops and halfway up, 1.12 um halo south                 |
   +-----------------------------------------------------------+
   | bank slices at the channel mouths                         |
   W tok_* > tok_in, copy_seq > align, near_buf, stage > out > out_* E
   +-----------------------------------------------------------+
     south: csr_*, irq, clk (middle), ctl_phase, resets, scan_*

The macros stand upright in one row along the north edge. The macro's pins
are all on one long edge, on M4 (from the LEF):

===========  ====================================
Pins         Distance above the macro's bottom
===========  ====================================
``rd_out``   0.05 to 67.56 um
``wd_in``    70.32 to 137.83 um
``addr_in``  140.59 to 158.38 um
``we_in``    161.14 um
``ce_in``    162.91 um
``clk``      164.70 um
===========  ====================================

Read data leaves at the bottom of the pin edge, nearest the band. The macros
are paired so that the pin edges of a pair face one shared channel. B0, B2, B4
and B6 are mirrored about the vertical axis, and B1 with B2, B3 with B4, B5
with B6 stand back to back. Each channel is 5.05 um wide, 5 um rounded up to
the site grid. Macros back to back keep at least 0.072 um between their M4
obstructions, the M4 spacing to a wide shape, which is 0.082 um on the site
grid. At 0.028 um the router left three M4 spacing violations (First routed
layouts of both outlines). The macros block only M1 to M4, so the channel
routes climb to M5 to M7 and cross the macros.

Each channel holds two short rows at its top, 4.48 um wide and 0.27 um from
the macro edges, at the height of the clock pins, and two more halfway
between the band and the clock pins. Each pair holds one clock buffer of the
channel and the four end taps of its rows, and nothing else, because the
clock stage blocks every free site. The rest of the channel holds no cells.
The channel rows leave the database from the grid stage to the clock stage,
so that placement puts no logic there.

The logic band along the south edge holds the datapath in data-flow order
from west to east. The bank slices sit at the mouths of their channels, and
``hb_align``, ``hb_near_buf`` and ``hb_stage`` under the two middle channels.
``hb_csr`` and the divider sit near the middle of the south edge, by their
pins and the clock pin.

Outline
~~~~~~~

Utilization is standard-cell area (taps in, fill and decap out) over the core
less macros and halos, on the routed layout. The whole macro row counts as
macros and halos, channels included, since the channels hold only the
clock rows. The macro row spans the core
width, and below it the rows stop at least 1.08 um short of the macros, which
sit on the M4 grid. All of the free area therefore lies in the band. The
channel rows (19.4 um2 in all) are left out of it.

The band was first sized for 6,400 um2 of cells. Synthesis gives about
3,800 um2, so the floorplan script derives the outline from the synthesis of
record (``NEAR_BYTES`` = 192, four-word staging register). The growth from
the scanned netlist to the routed layout was 1.145 on the previous netlist
and 1.115 on this one when the outline was locked, measured on its routed
layouts (Outline proposed for locking). Release 1.1 reads 1.088 (base) and
1.096 (revision):

=====================  =====================================================
Quantity               Value
=====================  =====================================================
cell area              3,797.4 um2 synthesized, 4,134.4 um2 with the scan
                       flops
routed cell area       4,134.4 x 1.115 = 4,609.9 um2, plus 31.4 um2 of taps
core width             8 macros of 20.33 um, 4 channels of 5.05 um and 4
                       gaps of 0.082 um: 183.168 um
band height            4,641.3 / 0.495 / 183.168 = 51.19 um, 190 rows =
                       51.30 um
free area              183.168 x 51.30 = 9,396.5 um2
macro row              1.08 um above the band, up to the M4 grid: 1.116 um
core height            51.30 + 1.116 + 166.6 = 219.016 um, up to whole rows:
                       219.240 um
core                   183.168 x 219.240 um
die                    187.488 x 223.560 um, with 2.16 um (8 rows) around
                       the core
=====================  =====================================================

The fourth gap lies at the east end of the row. The outline is derived in
the run record Outline proposed for locking and is now a locked limit. The
base of Release 1.1 has 4,528 um2 of cells and taps, a utilization of 48.2%
against the planned 49.4%, and the revision 53.9% against 54.9%. The
floorplan check holds the routed utilization at or under the specification's
49.5% and 55%. Release 1.0 read 49.7% and 55.6%, mostly because of its clock
tree (Cell area by cause).

Band density is the cell area in the band over the band's area, so it equals
the utilization, 48.2% at base and 53.9% after the strip, against ceilings of
60% and 70%. The specification's utilization binds first. It allows
0.495 x 9,396.5 = 0.55 x 8,456.9 = 4,651 um2 of cells and taps in either
revision, a growth of at most 1.117 from the scanned netlist with its taps.
Release 1.1 leaves 124 um2 of that in the base and 91 um2 in the revision,
so the revision binds. The band ceilings only guard a layout whose cells
leave the band. The floorplan check gives the band density and the
utilization of every layout.

The floorplan script snaps the outline to the 0.27 um rows and the 0.054 um
sites. One row of band height moves the utilization by about 0.3 points.

Pins
~~~~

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

West and east pins lie between 4.19 and 46.28 um above the south edge, inside
the band after the strip, whose top is at 48.33 um, so that neither revision
moves them. ``clk`` sits at the middle of the south edge, under the joint of
B3 and B4.

Critical path
-------------

The read path from a macro to ``hb_stage`` was planned as one cycle, from the
macro's clock pin through ``rd_out``, the decoder, the rotation in
``hb_align`` and the merge into ``hb_stage``. Its budget at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Item
     - ps
   * - period
     - 889
   * - macro clock to ``rd_out``, 218 typical plus 10%
     - -240
   * - setup uncertainty
     - -27
   * - flop setup (SDFHx1, SS, LVT, 40 ps slews)
     - -25
   * - OCV, 5% on the data path and on both clock paths, which share
       nothing below the clock pin
     - -53
   * - macro clock ahead of the capturing flops' mean (revision, the smaller)
     - +35
   * - left for logic and wire
     - 579

The macro's clock-to-Q comes from its typical-only view, so this budget is an
estimate.

The cone has about 13 levels: decode and correct (8), rotation (3) and merge
(2). The kit's Liberty gives about 35 ps a level in SS LVT and 28 ps in SLVT
(NAND2, XOR2, AO22 and AOI22 at 40 ps input slew and 2 fF), so the logic takes
about 455 ps in LVT and 365 ps in SLVT. Every staging lane takes bytes from
all four channels, and the top ``rd_out`` pin is 68.7 um above the band, so
the route from an outer channel to the staging lanes under the middle
channels is 150 to 190 um. The plan was to build the cone in SLVT, and to
register the corrected words after the decoder if placed timing still missed
by more than 44 ps (5% of the period). Trial synthesis put the path at 848 ps
with no floorplan wire, so the register was added before layout (section
Pipeline).

The register splits the path at the mouth of each bank's channel:

.. list-table::
   :header-rows: 1
   :widths: 30 30 25 15

   * - Part
     - Logic
     - Wire
     - Placed slack
   * - macro to the bank's register
     - clock to ``rd_out``, decode and correct
     - up to 69 um down the channel
     - +64.6 ps
   * - bank's register to ``hb_stage``
     - rotation and merge
     - up to about 120 um across the band
     - +162.4 ps

The first part keeps the budget above for the decoder and the wire down the
channel. The slacks are from global placement with ideal clocks (First
placement of both outlines), so the 40 ps by which the tree clocks the macros
early is not in them yet. The worst path of that placement (+45.4 ps) lies in
the staging control, not on the read path. On the final layouts the two
parts have +66.0 ps and +111.1 ps at the slow corner in the base, with the
flow's extraction (Worst paths by class on the final layouts), and no path of
either revision has less than +48.4 ps of setup slack at sign-off
(Release 1.1).

The macro inputs are not critical. With the early macro clock, the macro's
50 ps setup and the 71 ps clock-to-Q of an SS LVT flop, the address path has
889 - 40 - 50 - 27 - 71 = 701 ps for its logic and wire.

Their edges need care, though. The kit gives the SIMPLE cells' outputs a
transition limit of 4000 ps and the macro's inputs none, and the write data
and addresses reach the macros over up to 230 um of wire from the band
(run record Transitions read by the flow and by sign-off). So once the
routed layout is extracted, a guard stage ahead of the hold round
holds every data pin to 290 ps at SS and each macro data input to 217.5 ps
in the macro's own 20 to 80% measure (290 ps in the cells'), which leaves
30 ps of the 320 ps limit to the route and extraction that follow. The
guard waits for extracted wires, because the repair on estimated wires
buffered far more nets than the routed layout needs (run record Data-pin
guard on the extracted layouts).

Power grid
----------

The cells take M1 and M2 rails. M5 straps run north and south over the band
and the macros, where they land on the macros' M4 supply stripes (0.768 um
pitch), and M6 straps run east and west in the band. The M5 straps have a
pitch of 5.4 um and an offset of 2.2 um from the core edge, the one range in
which a VDD and a VSS strap fall inside all four channels and feed the channel
rows. At the first offset of 0.3 um channel 3 had no VDD strap (Clock tree
with early macro branches). M7 carries only the via stacks up to an M8 and M9
mesh, which carries power alone and is fed at the block's M9 pins. Signals
route on M1 to M7, from M2 up.

Static drop must stay within 3% of the supply on each rail, with 2.0 mW for
each macro (estimate) and the workload's power for the logic. Note that the
macro's typical Liberty view reads 3.16 mW a macro at 1.125 GHz (1.345 pJ on
each clock edge, whether or not the macro is enabled, and 0.13 mW of
leakage). The sign-off command adds the locked 2.0 mW to that Liberty power
of each macro, so the grid is judged with about 5.2 mW a macro. The strap
widths and pitches are set in the flow's settings.

The sign-off run measures 54.0 mW (base) and 54.3 mW (revision) on the workload. The
macros count 41.7 mW of it, the sum of their own Liberty power and the locked
2.0 mW each. Leakage is 1.07 mW in both at the typical corner. The static drop on the worst rail is 0.67% (4.66 mV, base) and
0.71% (4.97 mV, revision), with the worst point at the clock buffer at the
top of channel 1 (Release 1.1). The macro power rests on the typical view and that
sum, so the power and the drop are estimates.

The revision
------------

After base sign-off the block gives up a north strip equal to a tenth of the
area that macros and halos leave free, for the hash-table block to the north.
The netlist stays frozen. The macro row moves south by the strip, and placement
and routing are redone, while every west, east and south pin keeps its position
and order. The limits and clock caps do not change.

============================  ==============================================
Quantity                      Value
============================  ==============================================
strip area                    9,396.5 / 10 = 939.65 um2
strip height, exact           939.65 / 183.168 = 5.130 um (19.0 rows)
strip height, on the rows     19 rows = 5.13 um, 10.0% of the free area
core after the strip          183.168 x 214.110 um
die after the strip           187.488 x 218.430 um
macro row                     4.944 um lower (M4 grid), 1.302 um above the
                              band
band after the strip          46.17 um (171 rows)
free area after the strip     183.168 x 46.17 = 8,456.9 um2
utilization after the strip   4,641.3 / 8,456.9 = 54.9% planned, 53.9%
                              routed (4,560 um2)
============================  ==============================================

The strip is the whole number of rows nearest to a tenth, which for this
netlist is a tenth to within 0.01%. The routed figures are from the release
run (Release 1.1). Because the macro row keeps its height, the
strip comes out of the band, which sets the band ceiling of 70% in section
Outline. The macro clock pins come 4.9 um nearer the clock pin. The revision has its
own sign-off configuration with a ``[frozen]`` table for ports, logic, pins
and pin order, and a script compares its pins with the base's on the west,
east and south edges.

We lay the revision out again rather than leave the strip empty in the base,
because the base must ship alone if the neighbour's change is not approved.

Spare cells
-----------

Both revisions carry spare cells in their base layers, so that a later change
to the function can be made in the metal and via layers alone. The pool is
about 1% of the placed cells. It sits in clusters of eleven cells, each a row
stretch of 4.59 um: a tie-low and a tie-high cell, two inverters, NAND2, NOR2,
AOI22, OAI22, XOR2, a buffer and a scan flop, all LVT. Every input is tied
low through the cluster's own tie cell, every output is left open, and the
cells are named ``spare_CLUSTER_ROLE`` and placed fixed.

===========================  ====================================================
Quantity                     Value
===========================  ====================================================
grid clusters                7 x 3 over the band, ``g00`` to ``g62``
unit clusters                beside the registers of ``hb_csr``, ``hb_inj_ctl``,
                             ``hb_err_count``, ``hb_copy_seq``, ``hb_out`` and
                             ``hb_stage``
clusters                     27, 297 cells (1.0% of about 29,700 placed)
cell area                    27 x 1.239 = 33.5 um2
base utilization             +0.36 points of 9,396.5 um2
revision utilization         +0.40 points of 8,456.9 um2, planned to stay at
                             least half a point under 55%
scan chains                  8 chains of 581 to 582 flops (578 before)
===========================  ====================================================

The grid puts a cluster within about 13 um of any point of the band in x and
9 um in y. The unit clusters go where control logic is most often changed.
The placement stage places the clusters after its first global placement,
at the nearest free row stretch to each aim, before the scan chains are
stitched. So the spare flops are scan flops on the chains, with their data
input tied low and their clock on the core clock, and the tree builder
hangs each on its nearest leaf. A spare flop that a change uses later is
then clocked and tested without a new base layer. The spare gates and their
tie nets are kept from repair; the flops are not, because the tree builder
refuses a flop that repair may not touch.

The spare cells are added after the floorplan, which is sized from the
committed netlist of record. So the outline, the rows, the macro places and
every pin stay those of Release 1.1. Since Release 1.3 the settings also fix
the band at its 190 rows, so that a netlist of larger area (the 1.25 GHz
grade's) cannot grow the outline either.

Metal changes
-------------

No layout carries a metal change now: every configuration is laid out from a
netlist of record of the current RTL. The scripts of Release 1.2's change
(``flow/metal_edits.py``, ``flow/10_edit.tcl``, ``flow/10_metal.tcl``,
``make metal-taps``) stay in the tree and run at commit bc351d8, whose build
still makes that change. A change in metal alone joins spare cells to nets
of the base layers. Release 1.2's change cost the revision 34 ps of setup at SS (+60.4 to +26.3 ps): one
of its spare OAI22 cells took its input from ``u_stage.pending[3]``'s QN,
which starts the revision's worst path, and the extra load slowed it
(``make metal-taps``: +76.4 to +25.9 ps through that net). The rule for the
next change:

- A new load on a net with little setup margin goes through a spare buffer,
  placed at the driver, or taps a less critical copy of the signal (another
  driver of the same value, such as a buffer or clone further along the net,
  or the register's other output).
- The edit's stage reports each tapped net's slack at SS before and after:
  ``make metal-taps`` times the worst setup path through every net that the
  edits give a new load, on the extracted base layers and on the final
  layout, and fails a net that ends under the 15 ps margin.

Release 1.2's tapped nets read:

======================  ===================  ===================
Net, Release 1.2        Base, before/after   Revision, before/after
======================  ===================  ===================
``pending[3]`` QN       +91.6 / +51.3 ps     +76.4 / +25.9 ps
``pending[2]`` QN       +94.0 / +59.4 ps     +70.5 / +26.2 ps
least of the other 18   +83.1 / +54.0 ps     +65.4 / +34.8 ps
======================  ===================  ===================

The 1.25 GHz grade
------------------

Release 1.3 adds a second implementation of the same RTL at 1.25 GHz
(core period 0.800 ns, ``ctl_clk`` at 625 MHz), as the grade
``mataro_hb_1250``, beside the 1.125 GHz grade of Release 1.2. The function,
registers, pins, outlines, rows and macro places are the same, and so are
the clock caps, utilization ceilings, SLVT cap and hold margin. The grade
has its own constraints (``constraints/grade_1250``, which set the core
period and read the shared functional constraints), synthesis, netlist of
record (``netlist/mataro_hb_1250.v``), layouts (``build/grade_1250``) and
views (``release/grade_1250``); ``make GRADE=1250`` builds it. It carries no
metal change: it is synthesized from the changed RTL.

Budgets. Uncertainty keeps its absolute values (27 ps setup on the core
clock, 53 on the control clock, 8 ps hold), and so do the port budgets (400
ps on the tokens, 445 ps on the stream, 890 ps on AXI4-Lite and ``irq``), so
the block's own share of each port path shrinks by the whole change of
period: 89 ps on the core ports and 178 ps on the AXI4-Lite side. The SRAM
read and write paths are one budget, since the SRAM clock lead gives one
what it takes from the other:

=============================================  ==========  ============
Item at SS (ps)                                Read        Write and
                                                           address
=============================================  ==========  ============
period                                         800         800
setup uncertainty                              -27         -27
capture setup (flop / SRAM)                    -25         -50
OCV on unshared clock paths and data           -47         -35
SRAM clock to ``rd_out``, 218 + 10%            -240
SRAM clock lead, kept at its built 35 to 39    +37         -37
left for the path                              498         651
=============================================  ==========  ============

Area came first. The grade's synthesis is 3,835 um2 against the netlist of
record's 3,797 um2, and the revision had 0.8 points left under its 55%
ceiling in Release 1.2. Placed in the revision's outline before any timing
work, it read 52.5% placed and 55.4% by the floorplan's estimate for the
routed layout.

Path classes, and how each was closed. The flow's final report, now timed
one corner a session, lies within 0.5 ps of sign-off on Release 1.2's
layouts (run record Flow against sign-off), so its figures steered the
closure. Setup at SS and hold at FF on the final layouts, flow's figures
(run record The 1.25 GHz grade, ``make GRADE=1250 path-classes-steps``):

=================================  ==============  ==============
Class                              Base            Revision
=================================  ==============  ==============
``pending`` flags into sequencer   +69.9 / +176.7  +66.4 / +175.0
near-buffer select into hb_stage   +47.5 / +110.3  +37.7 / +118.4
SRAM to bank register              +39.3 / +159.6  +37.5 / +155.6
bank register to hb_stage          +171.6 / +12.7  +120.7 / +12.5
into the SRAM                      +71.0 / +11.2   +72.5 / +11.2
input ports                        +38.2 / +15.6   +26.5 / +10.5
output ports                       +76.2 / +26.4   +85.8 / +28.2
control clock                      +192.3 / +12.9  +171.5 / +11.0
control to core                    +112.6 / +13.0  +105.7 / +11.1
=================================  ==============  ==============

- Vt first. Each setup repair of the grade swaps cells to SLVT alone first,
  which costs no area, and then mends only the paths still under the 15 ps
  margin, changing their cells alone. A full repair after the swaps sized
  every cell again and added 800 to 1,200 buffers (revision at 54.67%), and
  the flow of Release 1.2 at the new period met timing at 55.02%, over the
  ceiling. The swaps closed every class above.
- Placement. ``hb_stage``, ``hb_near_buf`` and ``hb_align`` stay under the
  middle channels and the bank registers at the channel mouths, as in
  Release 1.2. No region or net weight was needed.
- SRAM clock lead. Kept at its built value: 36.3 ps (base) and 38.0 ps
  (revision) at SS, 16.2 and 16.5 ps at FF, inside the grade's band of 35 to
  39 ps at SS and the 10 to 20 ps at FF. The revision's branches are trimmed
  finer than the base's (a 3 ps window on a 41 ps aim, mouth buffers from
  BUFx5 to BUFx16f in seven sizes), since with Release 1.2's trim its routed
  lead came to 33.3 ps. No other skew is scheduled.
- Hold at the input ports. The hold round times both modes in one session,
  and chose other reference registers for the port budgets than sign-off,
  which times each mode alone; on the revision it read the scan inputs 2.8
  ps and the token inputs 1.1 ps better. The grade's layouts end with two
  stages that time the functional mode and then scan shift alone, as
  sign-off does, and pad the paths from the input ports to the hold round's
  10.5 ps aim (the revision's inputs only; the base needed none).
- Sizing. None beyond what the failing-path repair chose.
- RTL. No change was made.

Vt mix and leakage in Release 1.3. SLVT was 33.6% of cells in the base and
16.4% in the revision, under the 35% cap, against 2.3% and 2.7% in Release
1.2. The leakage at TT was 1.151 and 1.112 mW, against 1.070 and 1.072 mW in
Release 1.2 (+8% and +4%), by the same power report of the flow
(``flow/path_classes.tcl``). Utilization is 48.64% and 54.44% routed. The
setup repairs never gave a swap back, and the base, which took 4,559 swaps
at global route where the revision's round found nothing to swap, held 7,610
SLVT cells on paths with 60 ps or more of slack (run record Where the 1.25
GHz grade's SLVT cells sit). Release 1.4 recovers them.

Leakage recovery (Release 1.4). The last stage of the grade's flow swaps
cells of the routed and extracted layout to the same cell in a slower
flavour: SLVT to LVT first, then LVT to RVT (``9_recover``,
``flow/recover.py``). Its input is Release 1.3's final layout of each
revision, and the released DEF differs from it in cell masters alone, which
``checks/def_masters.py`` proves (``make check-recovery``). Masters are
swapped only where their size, pins and obstructions match, so no wire or
via changes. Clock-tree cells (buffers, inverters, clock gates, the
divider and the SRAM branches' mouth buffers) and spare cells keep their
masters, so insertion, skew, transition and the SRAM clock lead stay as
built. The rule for a swap:

- every path through the cell keeps 20 ps of setup at SS: the 15 ps margin
  and 5 ps for the spread between the flow's timer and sign-off and for
  later metal changes (the stage keeps 20.5 ps, since sign-off read one
  path 0.1 ps below the flow). A cell on a path already under that is not
  touched. Paths from and to the budgeted ports (tokens, ``ctl_phase``, the
  output stream, AXI4-Lite and ``irq``) keep 50 ps: the chip times them from
  the timing view, which counts from the latest clock arrival of the block
  rather than its mean and carries the writer's excess on the AXI4-Lite
  inputs, and on the first release build it read the revision's control
  inputs 27 ps below the block's own slack (-6.5 ps);
- every hold end at FF keeps the hold round's 10.5 ps aim in each mode,
  scan links and input ports included, each mode timed alone with the
  parasitics read before the constraints, as sign-off times it. A register
  is tried only with 8 ps of hold room beyond the aim, since an RVT scan
  flop needs up to 5 ps more at FF;
- every pin of the cell's output nets stays under 290 ps at SS against the
  320 ps limit, a macro input in the cells' measure, and the load within
  the cell's capacitance limit, since an RVT edge is about 1.22 times the
  LVT's and the hold buffers come first.

Cells go in order of the leakage that a swap saves at SS, in batches of 300
timed together; a cell that breaks the rule goes back one flavour, the worst
first. The input ports' hold stages then run as checks that fail if they
would pad, since a hold buffer would add a cell and not see setup at SS.

===========================================  ==============  ==============
Figure (``make GRADE=1250 vt-census``)       Base            Revision
===========================================  ==============  ==============
SLVT share, Release 1.3 to 1.4               33.6% to 10.6%  16.4% to 6.6%
SLVT cells on paths under 60 ps at SS        2,324 to 3,115  2,282 to 1,985
SLVT cells on paths with 60 ps or more       7,610 to 12     2,626 to 4
LVT / RVT logic cells after                  9,901 / 15,145  10,463 / 16,034
standard-cell leakage, TT                    0.120 to 0.051  0.081 to 0.041
                                             mW              mW
standard-cell leakage, SS 100 C              0.846 to 0.397  0.612 to 0.339
                                             mW              mW
eight macros, typical view, every corner     1.031 mW        1.031 mW
===========================================  ==============  ==============

The classes between registers now share one floor. Setup at SS in the
flow's timer, parasitics read first (``make GRADE=1250 path-classes``), base
and revision: pending flags into the sequencer +28.6 and +26.4 ps, bank
register to ``hb_stage`` +51.0 and +41.1 ps, input ports +40.1 and +25.8 ps,
output ports +51.7 and +49.8 ps, control clock +50.7 and +50.2 ps, every
other class between +20.5 and +28.0 ps. Sign-off
reads +20.4 and +20.6 ps at SS and +10.6 and +10.5 ps of hold at FF (run
record Leakage recovery of the 1.25 GHz grade). A later change on the
grade therefore finds about 5 ps of setup above the 15 ps margin on most
classes, and SLVT left for speed on all but 10.6% and 6.6% of the cells.

What limits a faster grade. The worst paths of Release 1.3 ran from the
staging register's ``present`` flags into the enable of ``clockgate$_3``:
20 stages, all but the flops in SLVT, +24.0 ps at sign-off. A clock gate's
enable is captured on the gate's own clock pin, which the tree reaches
about 90 ps before the flops below the gate (153 against 244 ps at SS), and
the gate's setup is 51 ps, against about 18 ps for a flop. Paths into clock
gates' enables therefore lose about 120 ps of the period that paths
between flops keep, and in Release 1.3 they held 397 and 345 SLVT cells
under 60 ps, more than any other class but the near-buffer select. A faster
grade would have to move these enables a cycle earlier in the RTL or gate
the clock lower in the tree; nothing is changed for them here.

Since Release 1.6 the grade's placement sees that lead: it gives the clock
gates' clock pins a latency of -100 ps while it times ideal clocks
(``clock_gate_lead``), so the gates' enable cones are placed as the paths
that they become once the tree is built. Without it the revision reached
global route at -14.0 ps on these ends, and with it at +3.1 ps (run record
Layouts of Release 1.6). Every layout's ECO stage also holds the paths
from and to the budgeted ports to 35 ps beyond their budgets
(``port_view_margin``), since the chip times them from the view's latest
clock arrival rather than the mean; this is the recovery's 50 ps less the
15 ps margin.

The narrow derivative
---------------------

A second die stands its decompression engines side by side, so each
engine's slot there is at most 100.0 um wide, with the same neighbours on the
same edges: the entropy decoder west, the DMA channel east, control, clock,
reset and scan from the south, nothing north. Release 1.5 lays the 1.125 GHz
block out again for that slot as the configuration ``mataro_hb_narrow``. The
function, clocks, port budgets and every limit are the specification's
(``signoff/mataro_hb_narrow.limits.toml``), without the base's die area; the
configuration holds its own derived outline as its die-area goal. It has no
north-strip revision.

The derivative is a new layout, not a metal change. It is built from a
netlist of record of its own (``netlist/mataro_hb_narrow.v``): the 1.125 GHz
synthesis of the current RTL, the same netlist as ``mataro_hb``'s, 25,736
cells with 4,625 registers (30,586.7 um2 with the macros in synthesis's
Liberty areas, 3,756 um2 of standard cells by the LEF sizes that the
floorplan counts), with the spare cells of Release
1.2's rule (297 cells, 33.5 um2, in 27 clusters, on a grid of 3 by 7 over the
band, which is taller than it is wide). ``make narrow-layout`` builds it in ``build/narrow`` with its own
floorplan and clock-tree stages (``flow/1_floorplan_narrow.tcl``,
``flow/6_cts_narrow.tcl``) and the base's other stages, and its views go to
``release/narrow``. Its final layout is the base layers with the input
ports' hold stages, as for every configuration. Its outline is fixed at the
382 rows of Release 1.5 in the settings, so the later netlist of record,
which alone would size the band at 377 rows, keeps the derivative's die and
pins.

.. image:: mataro_hb_narrow_layout.png
   :width: 120

Floorplan. No five macros fit side by side in 100 um (5 x 20.33 um), and a
macro turned on its side (166.6 um) does not fit at all, so the eight banks
stand upright in two rows of four, north and south of the band. Each row
keeps the base's pairs facing a shared channel of 5.05 um, with the pairs
back to back in the middle. The north row stands as in the base, with
``rd_out`` at the bottom facing the band and the clock pins at the top. The
south row is mirrored about the horizontal axis, so its ``rd_out`` pins face
the band and its clock pins lie 1.9 um above the south edge of the core.

The macro is not a whole number of M4 pitches high (166.6 um against
0.048 um), so a mirrored macro on the base's 0.048 um grid would put every pin
a third of a pitch off its track. The south row therefore stands 0.032 um past
that grid, at y = 2.192 um, and the floorplan check holds every one of the
736 macro signal pins of both rows to an M4 track.

Bank rows. A read beat takes five consecutive banks and every staging lane
takes bytes from all five, so the staging lanes stand in the middle of the
band and the four channel mouths lie at the same distance from them (about
23 um across and 51 um up or down). The north row holds banks 0, 1, 4 and 5
and the south row banks 2, 3, 6 and 7, west to east. Every window of five
consecutive banks then takes two or three banks from each row, so a beat's
read data comes half from each side of the band, and each column keeps the
base's west-to-east order (banks 0 to 3 west, 4 to 7 east). The longest wire
from a bank register to the staging lanes is about 80 um, against 150 to 190
um in the base.

Outline. The band's height followed from the routed cell area of Release
1.5's netlist of record with taps at 49.5%, counted as for the base, and the
settings now fix it at that height:

==============================  ============================================
Quantity                        Value
==============================  ============================================
cells of the netlist of record  3,819 um2 (Release 1.5); 4,156 um2 with
                                scan flops
routed estimate                 4,156 x 1.115 = 4,634 um2, and 43 um2 of taps
core width                      4 x 20.33 + 2 x 5.05 + 0.082, snapped to
                                sites: 91.530 um
band                            4,677 / 0.495 / 91.53 = 103.2 um, 382 rows
                                of 0.27 um: 103.14 um (9,440 um2 free)
core, die                       91.530 x 439.020 um, 95.850 x 443.340 um
die area                        42,494 um2 (the base's 41,915 um2, and the
                                second row's halo)
routed utilization              49.08% in Release 1.5 (4,633 um2 of cells
                                and taps)
==============================  ============================================

Pins. Every pin keeps the layer and the order along its edge of Release
1.2's base pin file, so a neighbour's bus keeps its bit order; the positions
are new. ``make signoff-narrow`` compares the order on every edge with that
file (``checks/compare_pins.py --order-only``).

======  =====  ==============================================================
Edge    Pins   Where
======  =====  ==============================================================
west    106    M4, tokens, within the band's height (172.10 to 271.24 um)
east    163    M4, the output stream, within the band's height
south   128    M5; ``clk`` at x = 25.02 um under the west channel column,
               the 68 pins before it in the base's order west of it and the
               59 after it east
north   0
======  =====  ==============================================================

The south pins' wires cross the south row on M5 to M7, about 170 um with no
site under them. With the locked BUFx2 driver their transitions at SS read
340 to 370 ps on placement wires, at most 305 ps after global routing and at
most 241 ps routed, against 320 ps, so they needed no buffers in the channel
rows.

Clock. The locked driver on ``clk`` gives 60 ps only into about 14 fF, and
no cell can stand over a macro, so ``clk`` stands under the west channel
column and a trunk climbs the south channel on three BUFx16f: beside the
pin, halfway up and at the channel's mouth in the band. No trunk wire is
longer than 84 um. The mouth drives the root of the flop tree and two feeds,
all at the middle of the band: each feed drives the mouths of one row's two
channels, at equal distances, so the north and the south branches arrive
together. Each channel branch runs from its mouth to a buffer halfway along
the channel and then to a buffer of its own beside each macro clock pin
(25 fF each), in the north channels up and in the south channels down. The
channel buffers are SLVT. Every macro pin is seven buffers from the port.

The flop tree is built as if the clock entered the middle of the band. Built
from the pin's own place its top levels only carried the clock across the
south row, and the flops came to 321 to 361 ps at SS. One BUFx12 behind the
root holds the flops back so that the macro pins lead them. The routed
branches lose about 20 ps of their lead at SS and keep about a fifth of the
rest at FF, so the branches lead by 78 ps at placement, with the fastest
mouths (the aim of 70 ps is not reached from below, since no slower mouth is
allowed), and at most one delay buffer is allowed, for the insertion cap.

The targets, and the routed layout's figures from the clock check
(``make VARIANTS=narrow check-clock``):

=====================================  ===========  =========  =========  =========
Figure                                 Limit        SS         TT         FF
=====================================  ===========  =========  =========  =========
core insertion                         350 ps       340.5 ps   259.8 ps   215.1 ps
control insertion                      420 ps       335.7 ps   255.3 ps   210.0 ps
skew, SRAM pins included               80 ps        67.8 ps    39.9 ps    24.6 ps
SRAM clock lead on the flops' mean     10 ps at FF  58.1 ps    31.3 ps    16.1 ps
transition, every pin of the tree      60 ps        51.9 ps    43.8 ps    43.9 ps
=====================================  ===========  =========  =========  =========

The plan's budget of 290 to 310 ps of insertion, from the base's 40 ps a
stage, was exceeded: the trial tree at placement read 314.6 ps with the
first branches and 324.9 ps with the final ones, and the routed layout
340.5 ps. The difference is the delay buffer behind the root, which the lead
at FF needs, and routing, which adds about 14 ps to the flops (run records
Floorplan and clock tree of the narrow derivative, at placement, and Clock
tree of the narrow derivative, routed).

Power grid. The base's grid carries over unchanged: M5 straps north and
south over both rows and the band at a pitch of 5.4 um, which puts a VDD and
a VSS strap in both channel columns, M6 straps east and west in the band, M7
via stacks, an M8 and M9 mesh at a pitch of 10.8 um that carries power alone,
and the VDD and VSS pins on M9.

Transitions. Repair in the derivative's flow holds every data pin to 290 ps
at SS in the flow's own timer from the clock tree on, whatever limit the
pin's Liberty gives, and its guard stage holds the macro data inputs as the
grades' does (run record Transitions read by the flow and by sign-off). The routed layout's
worst data pin reads 240.7 ps (the first buffer of a south input), and the worst macro input 199.1 ps in the
macro's own measure (265.5 ps in the cells'), against 320 ps
(``make VARIANTS=narrow check-transitions``).

Path classes at SS and FF on the routed layout (``make VARIANTS=narrow
path-classes-steps``), setup / hold in ps:

================================  ===============  ===============
Class                             Placed           Routed
================================  ===============  ===============
worst path                        +70.1 / +1.3     +54.9 / +10.6
pending flags into the sequencer  +179.9 / +174.8  +180.5 / +148.7
near-buffer select into hb_stage  +117.0 / +133.0  +71.2 / +119.1
SRAM to bank register             +81.4 / +195.4   +94.6 / +155.4
bank register to hb_stage         +229.1 / +15.8   +147.0 / +11.7
into the SRAM                     +136.6 / +35.3   +133.0 / +11.0
input ports                       +195.7 / +1.3    +121.4 / +10.7
output ports                      +175.0 / +44.2   +177.0 / +29.2
control clock                     +257.0 / +15.3   +220.0 / +13.4
control to core                   +152.0 / +15.3   +137.4 / +11.0
into a clock gate's enable        +137.8 / +38.8   +54.9 / +28.4
================================  ===============  ===============

The placed column has ideal clocks and no hold repair. The routed classes
are close to the base's in the same flow's timer: the read class (bank
register to ``hb_stage``) keeps +147.0 ps at SS against +153.2 ps on Release
1.2's base, and the near-buffer select +71.2 against +64.1 ps. The worst
paths end at a clock gate's enable, which the tree reaches ahead of the
flops below the gate (section The 1.25 GHz grade).

Estimates
---------

The figures below were planned here and are measured on the routed and
signed-off layouts. The last column gives the base and then the revision,
with the run record of each figure.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Figure
     - Plan
     - Measured
   * - cells
     - 25,000 planned, 50,000 at most
     - 25,892 at synthesis, 29,369 and 29,730 placed in the final layouts
       (Release 1.1)
   * - cell area, routed, taps in
     - 4,641 um2
     - 4,528 and 4,560 um2 (Release 1.1)
   * - utilization and band density
     - 49.4% and 54.9% planned, at most 49.5% and 55.0%
     - 48.2% and 53.9% (Release 1.1)
   * - SLVT share
     - by slack, at most 35%
     - 2.6% and 2.3% (Release 1.1)
   * - hold buffers
     - only where an end misses
     - 380 and 575 (Release 1.1)
   * - worst setup slack
     - positive after the clock tree
     - +50.6 and +48.4 ps at sign-off (Release 1.1)
   * - insertion of ``core_clk`` and ``ctl_clk``
     - about 300 ps each
     - 247.1 and 243.2 ps base, 239.5 and 234.1 ps revision, slow corner
       (Release 1.1)
   * - lead of the macro clock
     - 40 ps
     - 38.7 and 34.7 ps slow, 17.4 and 10.4 ps fast (clock check on the
       final layouts, Release 1.1)
   * - worst clock transition
     - 60 ps
     - 52.0 and 50.9 ps, slow corner (Release 1.1)
   * - flops and scan chain length
     - 4,624 flops, eight chains
     - 578 a chain (Release 1.1)
   * - power of each macro
     - 2.0 mW (estimate)
     - about 5.2 mW, its Liberty power plus the locked 2.0 mW, 41.7 mW for
       all eight, 54.0 mW for the base (Release 1.1)
   * - static drop
     - within 3%
     - 0.67% and 0.71% (Release 1.1)
   * - worst token latency
     - 7 cycles
     - 7: literal 6, near copy 7, copy from SRAM 7 (``+test=latency``)
   * - literal, copy and mixed rates
     - 8, 7.98 and 8 bytes per cycle
     - 8.00, 7.98 and 8.00 (``+test=workload``)

Verification
------------

The specification and a Python reference model come first. The testbench is
written from the specification, and its runs are ``+test=literals``,
``copies``, ``errors``, ``backpressure``, ``resets``, ``host``, ``lz4like``,
``random`` (seeds 1 and 2), ``latency``, ``workload`` and ``injection``. The
workload run prints the literal and copy rates, and the latency run prints
the worst token latency. The injection run checks the busy window of an
injection against register writes in every control cycle around it. Twelve
runs are the most that sign-off takes. Two small Murphi models (``make model``) check the token and output
handshakes and the copy pipeline with its slots, near buffer and staging word.
The design review table lists which run covers each finding.
