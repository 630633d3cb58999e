Mataro-HB design review
=======================

The plan was reviewed before design work began, against the requirements
alone. Each finding was worked as a concrete case through the plan, and the
plan was changed as the table says. Rows R1 to R9 come from that review. Rows
S1 to S3 came from reading the plan against the specification while it was
written. Row C1 comes from the same review of a later change, the register
that holds each bank's corrected word (section Pipeline), and rows C2 to C11
from the review of the fix for C1. Rows D1 to D5 come from the review of
the rebuilt macro clock branches (section Clock tree), and rows E1 to E10
from the review of the area recovery of Release 1.1 (sections Clock tree,
Outline and The revision). Rows F1 to F5 come from the review of Release
1.2, the spare cells in the base layers and the change of the injection
registers in metal alone (section Spare cells, and the Mataro-HB interface,
section Error injection), and row F6 from the review of the released metal
change (section Metal changes). Rows G1 to G4 come from the review of the
plan for the 1.25 GHz grade (section The 1.25 GHz grade). Rows 1.3-R1 to
1.3-R4 come from the review of Release 1.3 (the prefix keeps them apart from
the first review's R1 to R9), and rows H1 to H4 from the review of the plan
for its leakage recovery (section The 1.25 GHz grade, Leakage recovery).
Row 1.4-R1 comes from the review of Release 1.4, and rows J1 to J4 from the
review of the plan for the narrow derivative of Release 1.5 (section The
narrow derivative). A later change to the architecture is reviewed the same
way and adds its rows here.

Section names refer to the Mataro-HB plan unless the Mataro-HB interface is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word with a poisoned byte is stored with inverted check bits
       (syndrome 1111111). A decoder that corrects every odd syndrome finds
       no column, flips nothing and clears the poison, so the bytes leave
       with ``tuser`` low.
     - high
     - Three decoder classes: zero is clean, a column is corrected, any other
       syndrome is uncorrectable. The marker with one more upset stays
       uncorrectable (section Memories).
     - ``tests/secded_tb.sv`` (all 128 syndromes, all 39 single flips of 16
       clean and 16 marked words); ``tests/test_model.py`` (the marker after
       any single upset, a double error copied twice); ``+test=errors`` (a
       double error in bank 5 copied from SRAM, the copy copied, and a third
       copy, with ``tuser`` checked on every byte)
   * - R2
     - The kit's macro model ORs each write into the old word and starts
       unknown. A second stream, or the 64 KB wrap, reads back a wrong word
       or a false double error.
     - high
     - Our own macro model (a write replaces the word, a read during a write
       returns the old word, ``rd_out`` unknown after a cycle without a
       read), used in every simulation. Its ports are checked against the
       LEF and Liberty.
     - ``+test=copies`` (a second stream with copies at ``NEAR_BYTES`` + 1
       and + 16 right after the first, a 70 KB stream with copies at 65536,
       65535, 65533 and 65000); ``checks/check_sram_model.py`` (the model's
       ports against the LEF and Liberty); every bench run uses the model
   * - R3
     - The divider's phase followed the release of ``rst_n``. A host on its
       own half-rate clock then sampled one core period early in half the
       cases, a core reset alone stopped or sped up ``ctl_clk``, and a
       one-cycle event between the clocks could be lost or seen twice.
     - high
     - The ``ctl_phase`` input (core clock, 400 ps) steers the divider's gate,
       the divider has no reset, and every transfer between the clocks is
       held until the other side has sampled it (section Clocks).
     - ``+test=host`` (a host clock made by the rule of the interface,
       POISON raised at six successive core cycles, one arm that
       hits one word, read back corrected and counted); ``+test=resets``
       (``rst_n`` released on both phases of ``ctl_clk``, each reset alone
       and both in each of 14 cycles of an AXI4-Lite write and read)
   * - R4
     - Sixteen 1-byte literal tokens from word offset 0. With a word sent
       only when complete, token 0 leaves at edge 18. The workload's worst
       token also waits behind a 4096-byte match, about 515 cycles.
     - high
     - A word is sent in part once its oldest byte has waited two cycles,
       and SRAM writes stay whole words. The latency is measured in a run of
       its own, over tokens taken without contention (section Latency).
     - ``+test=lz4like`` (sixteen 1-byte literals from offsets 0, 5, 10 and
       15 with the bound asserted, 600 pairs of 2-byte literals and 4-byte
       matches at distance 300, 3-byte matches at ten distances);
       ``+test=latency`` (the bound asserted on 309 tokens without
       contention); ``+test=literals`` (every count at every start offset,
       beats merged and checked)
   * - R5
     - A 3-byte token leaves the stream at offset 3 and 8-byte literals
       follow. Every second token crosses a word boundary, a one-word staging
       register stalls, and literals run at 5.33 bytes per cycle at 14 of 16
       start offsets.
     - high
     - ``hb_stage`` holds two words, the current one and the next.
     - ``+test=workload`` (128 8-byte literals from each start offset 0 to
       15, worst 7.94 bytes per cycle); ``formal/copy_pipeline.m`` (the
       sequencer never waits for a staging word without back-pressure)
   * - R6
     - A 210 x 205 um outline with 11.8 um channels puts 6,570 um2 of cells in
       a 7,900 um2 band: 83% at base, and 102% after the 7 um strip, which
       comes out of the band alone.
     - high
     - 5 um pin-escape channels routed over the macros on M5 to M7, bank
       slices at the channel mouths, and the outline sized from the band
       (section Outline). An empty strip in the base was not taken, because
       the base must ship alone.
     - ``checks/check_floorplan.py`` (utilization, band density against 60%
       and 70%, on both outlines); the base netlist placed in the revised
       outline at 51.4% (First placement of both outlines); the routed
       layouts at 48.2% and 53.9%, held at or under 49.5% and 55% (Release
       1.1)
   * - R7
     - The control reset, then named ``csr_rst_n``, matched the AXI4-Lite
       budget entry (890 ps input delay) ahead of its own 0.8889 ns maximum
       delay.
     - medium
     - Renamed ``ctl_rst_n``. The locked limits give both resets an entry of
       their own ahead of the interface entries.
     - ``signoff run --early`` on the synthesized netlist (Trial synthesis,
       section Constraint check) and on the placed DEF of the base (First
       placement of both outlines, section Checks)
   * - R8
     - ``rd_out`` spans 68 um of each macro edge and every staging lane takes
       bytes from all four channels, so the worst wire is 150 to 190 um. The
       SS LVT cone then takes 575 to 637 ps against 597 ps.
     - medium
     - The decode, rotate and merge cone is planned in SLVT and ``hb_stage``
       sits under the middle channels. If placed timing misses by more than
       5% of the period, a register follows the decoder (section Critical
       path). Trial synthesis put the path at 848 ps with no floorplan wire,
       so the register was added before layout (section Pipeline).
     - placement timing reports (First placement of both outlines, section
       Timing): +64.6 ps from the macros to the bank registers, +162.4 ps
       from there to ``hb_stage``, 1% SLVT. Still missing: the same paths
       after the clock tree
   * - R9
     - A match at distance 200 reads banks 6, 7, 0, 1 at edge 2 and banks 2
       to 5 at edge 4, while the completed word was written to banks 0 to 3
       at edge 4. Banks 2 and 3 saw a read and a write on one edge.
     - low
     - The write goes in a later write slot (edge 5 then, edge 7 with the
       corrected-word register), so the SRAM holds every byte at a distance
       of 32 or more (section Pipeline).
     - ``formal/copy_pipeline.m`` (a read and a write in one bank is an
       error, and the model with writes in even slots fails with it); the
       assertion in ``hb_bank``, evaluated in every bench run;
       ``+test=copies`` (distances 200, ``NEAR_BYTES`` + 1 to + 4 and + 15
       to + 17)
   * - S1
     - The host clock's edge was not tied to ``ctl_phase``, so the host
       could run one core cycle off ``ctl_clk`` and take AXI4-Lite
       responses in the wrong phase, which static timing does not show.
     - high
     - The host clock and ``ctl_clk`` both rise on the core edge after the
       one that samples ``ctl_phase`` high (the Mataro-HB interface, section
       Clocks). The testbench makes its host clock by that rule.
     - ``+test=host`` and every other bench run, whose host clock follows
       the rule
   * - S2
     - In at-speed capture, scan can load the gate-enable flop of the
       divider with 1. With ``ctl_phase`` high the control side is then
       clocked at the full core rate, and its 1.778 ns paths fail at 889 ps.
     - medium
     - The gate opens only if it was closed for the previous core edge, so
       ``ctl_clk`` never rises on two consecutive core edges.
     - ``make check-scan`` loads the divider's enable register with 1 and
       with 0 by scan in both routed netlists, then gives ten core edges at
       full rate with ``ctl_phase`` held high, alternating and irregular.
       ``ctl_clk`` follows the rule in all eight loads and never rises on two
       consecutive edges. Every bench run fails when a ``csr_`` output or
       ``irq`` changes on a core edge at which ``ctl_clk`` does not rise, or
       on two consecutive core edges (seen with the gate's test enable wired
       to ``ctl_phase``, which the divider's own assertion does not catch).
       The rule rests on ``hb_clk_div``, whose enable flop loads
       ``ctl_phase`` and not its own value
   * - S3
     - A poison event raised while the control side is in reset, or followed
       by a core reset before the control side has taken it, is lost, so
       ``FP_OFFSET`` and ``irq`` miss a poisoned stream.
     - high
     - The event stays pending in core-clock flops that only the control
       side's acknowledgement, or both resets together, clear (section
       Resets). The staging register's POISON event and its offset are
       outside the core reset, and the event transfer takes POISON at the
       core reset's first and second edges, so a beat that lands at the edge
       before the reset's first one still raises its event.
     - ``+test=resets`` (a POISON event against each reset alone and both,
       at 16 offsets, a control reset held while POISON and PROTO events
       are raised, and a poisoned literal and a poisoned match from SRAM
       against a core reset whose registers see it at the landing edge, one
       edge after and two edges after, on both read slot parities, with
       STATUS, FP_OFFSET and ``irq`` checked)
   * - C1
     - 8-byte literal tokens alternate with 8-byte matches at distance 1000,
       from word offset 0, with ``out_tready`` high. Each literal follows a
       bank beat and waits one edge. It takes the edge on which the next
       match beat could issue, and that beat waits for the next read slot.
       The stream moves one token every two cycles, 4.0 bytes per cycle,
       where the same stream at distance 100 moves 8.0.
     - medium
     - Every item lands three edges after the beat register, the staging
       register holds four words, and an item may issue while its last word
       is up to three past the oldest (section Mixed traffic). Rows C2 to
       C11 come from the review of this change.
     - ``+test=workload`` prints ``FIGURE mixed_bytes_per_cycle`` (six
       distances from 192 to 65,535, every start lane), which sign-off holds
       to 7.9; ``formal/copy_pipeline.m`` with the four-word register
   * - C2
     - The same alternating stream from lanes 1 to 7. Each 8-byte match
       crosses a word boundary and was split by destination word into two
       beats, each needing its own read slot, so 16 bytes take four edges,
       4.0 bytes per cycle, at every distance.
     - high
     - A match beat carries 16 bytes from any start lane and runs into the
       next word as a literal does. The rotation gives lanes below the first
       lane the bytes 16 further on, and the near buffer moves its window
       one word up when needed (section Mixed traffic). The specification
       restates the beat split, which the error counters show.
     - ``+test=workload`` (mixed rate at 16 lanes and six distances, 8.00);
       ``+test=copies`` case 17 (16-byte matches from lane 9 at distances 8,
       20, 192, 193 and 1000, each one beat); ``tests/test_model.py`` (beat
       split and word counts)
   * - C3
     - An 8-byte match at lane 12 read from SRAM becomes two beats, and its
       last byte reaches the output register at edge 9. The plan did not
       say which byte the 7-cycle bound applies to.
     - medium
     - The specification counts latency to the beat that carries the
       token's first byte. With the beat split of C2 every match of up to
       16 bytes is one beat, so its last byte comes with its first.
     - ``+test=latency`` (exact latency of every token, 16-byte probes from
       lane 9 at five distances and both slot parities; worst 7)
   * - C4
     - A literal lands at edge 3 and a match at distance 8 issued one edge
       later reads it from the near buffer. If the near buffer were sampled
       into a register at the decode edge, the beat would take the bytes
       from before the literal.
     - high (as the plan read)
     - The near buffer is read in the cycle in which the beat lands, with a
       select registered one edge earlier, so every byte that landed at an
       earlier edge is in it. The plan now says so.
     - ``+test=copies`` case 12 (literals right after near and bank beats
       in both orders) and case 17 (distance 8 after literals);
       ``formal/copy_pipeline.m``
   * - C5
     - The plan's least near-buffer depth of 95 bytes assumed that word
       ``D-5`` could still wait for its write when the beat for ``D`` reads.
       It cannot: a word copied into its write register before the issue
       edge is written by the read. The argument did not hold, and it missed
       the case that sets the bound.
     - low
     - The copy-pipeline model gives the bound and the plan derives it. With
       16-byte beats from any lane (row C2) a beat can read a word that is
       still waiting for its write from up to 78 bytes back, so
       ``NEAR_BYTES`` must be at least 78, 80 in steps of 16 (section Mixed
       traffic). The specification allows 80 to 192.
     - ``formal/copy_pipeline.m`` (model case 28 fails one step below the
       least depth, the runs at it pass); a testbench build at 64 fails
       ``+test=copies`` with a read from 67 bytes back, and builds at 80 and
       96 pass it; ``tests/test_model.py`` (the reference model refuses
       depths below 80)
   * - C6
     - With aligned 8-byte literals three staging words already give full
       rate. The plan did not say what the fourth word is for.
     - low
     - The fourth word keeps the rate through short stalls of
       ``out_tready``, when the oldest word waits to be sent while items are
       still landing. Kept, and stated in section Mixed traffic.
     - ``+test=backpressure`` case 16 (``out_tready`` low for 1 to 5 cycles
       in alternating traffic)
   * - C7
     - "At most one extra cycle" per match was wrong: a 632-byte match at
       lane 15 ran at 7.71 bytes per cycle.
     - low
     - With the beat split of C2 a match of ``L`` bytes takes
       ``ceil(L/16)`` read slots at any lane. The plan gives the rate.
     - ``+test=workload`` (4096-byte matches from each lane 0 to 15, each
       bounded at 517 edges)
   * - C8
     - The outline, utilization, flop and chain figures came from the
       two-word design, and the planned size was argued from itself.
     - medium
     - The outline is derived again from the new netlist (runs/outline.rst)
       and the plan states the planned size and the limit's derivation.
     - ``checks/check_floorplan.py`` and the sign-off runs of both
       revisions on the new netlist
   * - C9
     - The four-word merge, the staging control and the paths from the
       staging register to the write and output registers each gain a
       select level, and the plan gave them no budget.
     - low
     - Timed at placement and after routing on the new netlist. The worst
       path of each class is recorded at both corners (runs/paths_2.rst).
     - ``make path-classes`` and the sign-off slack of both revisions
   * - C10
     - The room rule's "oldest word held" has no value when the staging
       register is empty.
     - note
     - The oldest word is the next word to retire, counted whether it holds
       bytes yet or not. The plan says so.
     - ``formal/copy_pipeline.m`` from an idle pipeline
   * - C11
     - Two literals complete a word, which is sent without ``tlast``, and an
       empty last token follows. The plan did not say how the end reaches
       the output.
     - note
     - An empty last beat follows. The specification already gives both
       forms of a stream end, and the plan now names the case.
     - ``+test=copies`` case 14 (streams ended by empty tokens inside
       alternating traffic), ``+test=literals``
   * - D1
     - The macro trunk and the flop tree share nothing below the clock pin,
       so the read path loses 5% of both clock paths, about 23 ps, with no
       reconvergence credit. With 5% on the data path the OCV row of the read
       budget is about 53 ps, not 40, and the lead over the flops' mean is
       35 ps in the revision, not 40, which leaves about 579 ps, not 597.
     - minor
     - The budget in section Critical path states both figures. The path is
       split by the bank's register, and its first part has room to spare.
     - ``signoff run`` slack at SS on both final layouts (Release 1.0)
   * - D2
     - A BUFx6f mouth buffer driving the 83 um lower half of a channel,
       estimated from the plan's own wire figures, gives 59 ps at the
       middle buffer's input, against the 60 ps limit.
     - minor
     - None. The extracted layouts read at most 45.9 ps there at SS (base,
       channel 2), and 35.3 to 40.9 ps behind the BUFx6f mouths (base
       channel 0, revision channels 1 and 2).
       The estimate scales a placement-parasitics figure that the plan now
       names as such.
     - ``make check-clock`` on both final layouts, every pin at each corner
       and mode (Clock transition limit)
   * - D3
     - Section Estimates still gave the insertion and lead of the layouts
       before the change, which contradict section Clock tree.
     - minor
     - Both sections take their figures from the same clock dumps of the
       final layouts.
     - ``make check-clock`` (Release 1.0)
   * - D4
     - The hold argument at the macro inputs used the slow corner's 40 ps
       lead, but hold is checked at FF, where the lead is 13 to 18 ps and
       the unshared clock paths add about 13 ps of derate. A short input
       misses by about 20 ps before repair. Without the extra uncertainty
       at the macro clock pins, the last repair covers that only if it
       times with sign-off's derates and reconvergence credit.
     - note
     - Section Clock tree gives the fast-corner case. The last repair reads
       the same constraints, derates and extraction as sign-off, and both
       give the same worst hold.
     - ``signoff run`` hold at FF against the flow's final report (Hold at
       the macro inputs, flow against sign-off)
   * - D5
     - The channel rows cover 19.4 um2, not the 10 um2 given.
     - note
     - Corrected in section Outline. The channel rows stay out of the
       utilization.
     - ``make check-layout`` (rows and keep-out)
   * - E1
     - Section Outline bounded the routed cell area by the band ceilings
       (5,638 um2 at base, the base binding). The specification's
       utilization binds first: 0.495 x 9,396.5 = 0.55 x 8,456.9 =
       4,651 um2 in both, and a base at 5,638 um2 reads 60.0%.
     - medium
     - Section Outline gives the 4,651 um2 bound, a growth of at most
       1.117, and names the revision as the tighter (91 um2 left against
       124 um2). The floorplan check holds the routed utilization as a
       ceiling.
     - ``checks/check_floorplan.py --routed`` and the fault
       ``release_1_0_cell_area`` (Release 1.1)
   * - E2
     - The hold argument at the macro inputs still used a 13 to 18 ps lead
       at FF, where the revision's is 10.4 ps. With the lead alone and a
       flop's 38 ps clock-to-Q the revision would miss by 22.6 ps before
       repair.
     - minor
     - Section Clock tree gives the new leads, the worst single-pin pair
       (E5), and that each macro input is driven through a gate of the
       bank's logic, so no macro input needs a hold buffer in either
       revision.
     - ``make path-classes`` hold into the macros at FF (+10.8 and +11.5
       ps), ``flow/area_causes.py`` (no hold buffer at a macro input)
   * - E3
     - The last hold round's 145 ps data-edge limit at FF stands for the
       slow corner's 320 ps only for cells whose edges slow down by at most
       2.2 times. OAI22xp33 reaches 2.26, so a net under 145 ps at FF can
       still break 320 ps at SS.
     - minor
     - None to the limit. The round adds hold buffers (at most 2.19) and
       resized 8 cells in the revision, and the two-corner session that
       follows checks every net at SS and repairs what breaks. It found no
       violation on the final layouts. Section Clock tree says so.
     - the flow's electrical check after the round, ``signoff run``
       electrical (Release 1.1)
   * - E4
     - Section Clock tree gave the last repair's margin as 10 ps and later
       as 10.5 ps, and said the round loads one corner as sign-off times
       hold, where sign-off times hold at every corner.
     - minor
     - Corrected. The round aims at 10.5 ps and loads the fast corner as
       sign-off's session for that corner does. Sign-off's hold at SS is
       +30.3 and +25.8 ps.
     - ``signoff run`` hold at SS and FF (Release 1.1)
   * - E5
     - The lead is given between means, but a path sees single pins. At SS
       the latest macro pin and the earliest flop differ by 25.2 and
       21.9 ps, 13 ps under the mean leads, which takes the read path's
       budget from 579 to about 566 ps.
     - note
     - Section Clock tree gives the single-pin figures at SS and FF. The
       read path's measured setup slack covers it.
     - ``signoff run`` setup at SS (+50.6 and +48.4 ps), ``make
       check-clock``
   * - E6
     - The revision's macro row moves 4.944 um, not the 5.13 um of the
       strip, and sits 1.302 um above the band where the rule gives 1.110
       um.
     - note
     - None in this release. The figures are the floorplan script's,
       unchanged since Release 1.0, and the reason for the extra 0.192 um
       was not traced.
     - ``checks/check_floorplan.py`` (halo at least 1.08 um)
   * - E7
     - The macro power does not add up: 1.345 pJ a clock edge and 0.13 mW
       of leakage give 3.16 mW a macro, 41.3 mW for eight with the locked
       2.0 mW, where sign-off gives 41.7 mW.
     - note
     - None. The 0.4 mW was not traced. It is within the estimate that the
       typical-only view makes of every macro figure.
     - ``signoff run`` power (Release 1.1)
   * - E8
     - The growth from the scanned netlist to the routed layout was still
       given as 1.115, where Release 1.1 reads 1.088 and 1.096.
     - note
     - Section Outline keeps 1.115 as the figure the outline was locked on
       and gives the new ones.
     - ``flow/area_causes.py`` (Cell area by cause)
   * - E9
     - Section Clock tree said about 200 ps of the control clock's 420 ps
       cap stays unused, where the figures give 177 and 186 ps.
     - note
     - Corrected.
     - ``make check-clock`` (Release 1.1)
   * - E10
     - Section Outline did not say which halos make the channels no free
       area. Counted as free, they would add 3,461 um2, and the strip would
       be 26 rows, not 19.
     - note
     - Section Outline states that the whole macro row counts as macros and
       halos, since the channels hold only the clock rows. The locked
       outline rests on that reading.
     - ``checks/check_floorplan.py`` (rows, strip height)
   * - F1
     - An injection is armed on bank 5 with INJ_DATA = 0x3, and a write of
       INJ_DATA = 0 is posted. The armed flag falls at the core edge that
       loads the injected word into the bank's write register, the control
       edge after it takes the write, and the macro stores the word one edge
       later with the mask 0. The planned double error never comes.
     - high
     - The injection is busy from the arm until the macro has stored the
       word: the armed flag, or the bank whose write register holds the
       injected word and has not written it. ARM reads busy, and INJ_CTRL,
       INJ_DATA and INJ_CHECK ignore writes while it is high (Mataro-HB
       interface, section Error injection).
     - ``+test=injection`` (mask writes at every control edge from the
       first that the slave allows after the arm to two control cycles
       after ARM reads 0, at both distances from load to store; each reset
       alone while busy, and a control reset between the load and the
       store); ``tests/test_model.py``
   * - F2
     - The floorplan sizes the band from the netlist's cell area. Spare
       cells in the netlist add a 191st row, so the base die grows to
       41,965.4 um2 against the locked 41,914.9, the revision's to 41,003.6
       against 40,953.1, and the west and east pins move by 0.27 um.
     - high
     - The spare cells are placed after the floorplan, which is sized from
       the committed netlist of record of Release 1.1, so the outline,
       rows, macro places and pins stay (section Spare cells).
     - sign-off goals (die area); ``rebuilt`` on the pin files, unchanged
       since Release 1.1; ``make check-pins`` (each revision against its
       committed views, 0 of 397 differ); run record Base layers with
       spare cells
   * - F3
     - The change was to run in the router tool, whose functional changes
       are untried and whose database OpenROAD cannot read. Wires made
       FIXED stall the router, and sign-off opens the frozen start as DEF.
     - high
     - The metal stages run in the router tool after all, on the
       base-layer DEF, which it reads as OpenROAD does. The proved edit list
       is applied there again, and its connections are checked against the
       proof's. Only the touched nets lose their wires, and no other net's
       wiring moves. No wire is fixed, and no repair runs. The final layout
       is written as DEF, which sign-off reads with the base-layer DEF. A
       route in OpenROAD on the DEF, tried first, stopped on pins of
       untouched nets (DRT-1231), and with the other nets held as special
       wiring left spacing markers (run record Metal change of Release
       1.2).
     - the stage's log (nets routed again, router violations) and its
       connection check; sign-off ``frozen`` (base layers, no cell added,
       moved or removed), ``routing`` and ``drc``
   * - F4
     - Placement and repair dropped and added cells differently in each
       revision, so an edit list keyed to the netlist of record names nets
       that are absent or split, and a cloned enable takes the guard on one
       clone only. A spare output joined to a driven net makes two drivers.
     - high
     - ``flow/metal_edits.py`` derives the edits of each revision from its
       own routed netlist. A gate is inserted at a net's driver, so every
       load behind it, buffers and clones included, takes the change. The
       edits are tie cuts, load moves and joins. The edited netlist is
       simulated against the synthesized RTL on 202,752 patterns and
       proved equal to it before routing.
     - the proof of each edited netlist (``make`` target ``10_equiv.ok``);
       sign-off ``equiv`` and ``rtl``; faults ``arm_read_left_out`` and
       ``metal_edit_tied_high``
   * - F5
     - The scan stage swaps flops by master and placement stitches every
       scan input, so a spare flop with its clock tied sits in a chain that
       never shifts; left unswapped or unstitched it fails the chain check.
     - high
     - The spare flops are scan flops, created before the chains are
       stitched, with their data input tied low and their clock on the
       core clock, so the tree builder hangs each on its nearest leaf
       (section Spare cells).
     - ``checks/check_floorplan.py`` (8 chains of 581 to 582);
       ``checks/scan_shift.py`` on both final netlists
   * - F6
     - The metal change took 34 ps from the revision's setup at SS (+60.4
       to +26.3 ps): a spare OAI22 of the busy flag takes its input from
       ``u_stage.pending[3]``'s QN, which starts the revision's worst path.
     - medium
     - The rule for the next change: a new load on a net with little setup
       margin goes through a spare buffer or taps a less critical copy of
       the signal, and the edit's stage reports each tapped net's slack at
       SS before and after (section Metal changes). Release 1.2's layouts
       are not changed.
     - ``make metal-taps`` on Release 1.2's layouts: 20 tapped nets per
       revision, ``pending[3]`` QN +76.4 to +25.9 ps in the revision, none
       under 15 ps (section Metal changes); ``flow/metal_taps.py`` fails a
       net under the margin or missing from either layout
   * - G1
     - At 0.800 ns the SRAM read path (bank register) and the write and
       address path (into the SRAM) lose 89 ps each, from +66 and +76 ps on
       the earlier layouts; the SRAM clock lead moves slack from one to the
       other, and is pinned by hold at the macro inputs (about 11 ps at FF
       on a lead of 10 to 17 ps) and by skew (51 of 80 ps with the SRAM
       pins). The plan listed neither the write class nor the pair, and
       counted 35 ps of OCV where the unshared clock paths carry about 22.
     - high
     - The read and write paths are budgeted as a pair with the lead kept
       at its built value; the classes and hold at the macro inputs are
       judged at global placement before the grade's netlist of record is
       committed (section The 1.25 GHz grade).
     - the path-class table at placement, after the clock tree and final
       (``make GRADE=1250 path-classes-steps``, run record The 1.25 GHz
       grade): SRAM to bank register +41.4 / +46.4 ps placed and +39.3 /
       +37.5 ps final, into the SRAM +94.8 / +70.9 placed and +71.0 /
       +72.5 final, hold at the macro inputs at FF +11.2 ps in both; the
       clock check's lead band (35 to 39 ps at SS, 10 to 20 at FF);
       sign-off's slack on both grade configurations (release record
       Release 1.3)
   * - G2
     - The revision was at 54.19% routed, 68 um2 under its ceiling, and
       repair moves utilization by up to half a point; synthesis at 0.800
       ns, repair of the missing classes and hold buffers all draw on that.
     - high
     - Area is the grade's first budget: synthesis held to about Release
       1.2's cell area, the grade's netlist placed in the revision's outline
       and its utilization read before timing work, speed bought first with
       Vt. The flow of Release 1.2 at the new period reached 55.02% and
       failed; the grade's setup repair swaps Vt first and then mends the
       failing paths alone (section The 1.25 GHz grade).
     - ``checks/check_floorplan.py --routed`` on the grade's revision:
       54.43% (placed 52.5%, run record The 1.25 GHz grade); fault
       ``grade_buffers_placed_twice`` of ``mataro_hb_1250_strip``
   * - G3
     - A speed rewrite in ``hb_copy_seq`` draws new mutants that the locked
       bench cannot answer, and since ``rtl/`` is shared, Release 1.2's
       configurations are judged again on the changed RTL.
     - high
     - An RTL change is kept only if sign-off's design and bench checks
       pass in all four configurations at the draws the project tracks;
       nothing moves across registers.
     - No RTL change was made: the grade closed by Vt and the clock trim
       alone, and ``rtl/`` is that of Release 1.2. Sign-off's design and
       bench checks pass in all four configurations in the release run
       (release record Release 1.3).
   * - G4
     - Synthesis read the one functional SDC at 888.9 ps and wrote the one
       netlist that is Release 1.2's equivalence reference and source of its
       metal edits; building the grade in place changes Release 1.2's
       reference and checksums, and leaving it fails the grade's constraint
       check.
     - high
     - Each grade has its own constraints from one period setting (888.9 ps
       by default), synthesis folder, netlist of record, layout and hand-off
       folders, and configurations that name them (``GRADE`` in the
       Makefile).
     - ``make check-release-1-2`` in ``make signoff``: Release 1.2's
       base-layer and final DEF and GDS from main equal to its record
       (``release/release_1_2.sha256``); both Release 1.2 configurations
       SIGNOFF PASS in the release run (release record Release 1.3)

   * - 1.3-R1
     - The release run of Release 1.3 was not whole: ``make signoff`` at
       725d605 ended with exit status 2 (a full disk in sign-off's fault
       runs, the grade's synthesis not built, the grade's Liberty check),
       and after the fix only ``--record`` and ``--release`` were run.
     - medium
     - The release is made by one whole ``make signoff`` from a clean
       checkout of the release commit, with build/ empty and the free disk
       checked before it, and its exit status recorded as it is.
     - Release record Release 1.4: the whole run, its exit status and the
       four verdicts
   * - 1.3-R2
     - The grade's Liberty check fails at ``csr_awaddr``: the written setup
       lies up to 15.86 ps above the block's own, over the 8 ps allowed a
       pessimistic view.
     - medium
     - The cause is looked for on the recovered layout's views, net by net
       along the path; the 8 ps stays.
     - ``make GRADE=1250 check-liberty`` on the recovered views, and the
       cause in the run record Setup of the 1.25 GHz grade's views at the
       AXI4-Lite inputs; three attempts to mend it on the 1.125 GHz base in
       the run record Setup of the 1.125 GHz base's SS view at the AXI4-Lite
       inputs
   * - 1.3-R3
     - The base holds twice the revision's SLVT on the same netlist: the
       setup repairs' Vt swaps are never given back, and most of the base's
       extra leakage came after the clock tree.
     - medium
     - A recovery stage swaps cells back to slower flavours under a setup,
       hold and transition rule (section The 1.25 GHz grade, Leakage
       recovery).
     - Run records Where the 1.25 GHz grade's SLVT cells sit and Leakage
       recovery of the 1.25 GHz grade; the floorplan check's SLVT share:
       10.6% and 6.6%, from 33.6% and 16.4%
   * - 1.3-R4
     - The grade's worst setup paths run from the staging register's
       ``present`` flags into the enable of ``clockgate$_3``, 20 stages and
       mostly SLVT; the gate's enable is captured on its own clock, earlier
       than its flops' by the tree below it.
     - low
     - The plan names the class and its figures as what limits a faster
       grade (section The 1.25 GHz grade); nothing is changed for it.
     - ``make GRADE=1250 path-classes`` reports the class
       ``clock_gate_enable`` (+20.7 and +20.8 ps at SS after the recovery)
   * - H1
     - A capturing scan flop swapped to RVT needs up to 5 ps more SI hold
       at FF, which a chain link at the 10.5 ps aim cannot give, and no
       later stage pads register links.
     - high
     - Hold at FF in each mode, timed one mode a session as sign-off times
       it, is part of the rule for every batch; a register is tried only
       with 8 ps of room beyond the aim.
     - Sign-off's hold at FF in both modes: +10.6 ps (base) and +10.5 ps
       (revision); the stage's list of cells taken back for hold (one
       inverter per revision, no register)
   * - H2
     - Hold buffers come first in the LVT to RVT step and already reach 318
       ps at SS against the 320 ps limit; an RVT edge is about 1.22 times
       the LVT's.
     - high
     - Every pin of a swapped cell's output nets stays under 290 ps at SS,
       its own output included, and the load within its capacitance limit.
     - Sign-off's transition and capacitance checks pass on both grade
       revisions, but they hold XOR and XNOR outputs to the kit's 4000 ps
       only; ``make GRADE=1250 check-transitions`` holds every data pin to
       320 ps and passes on both (289.3 and 290.0 ps, run record Data-pin
       guard on the extracted layouts); the worst data transition before
       and after the recovery in the run record Leakage recovery of the
       1.25 GHz grade
   * - H3
     - The input ports' hold stages add cells and time only the fast
       corner; run after the recovery they would change cells and wires.
     - high
     - The ports' hold at the aim is part of the recovery's rule, and the
       port stages run after it as checks that fail if they would pad.
     - ``make GRADE=1250 check-recovery``: Release 1.3's final DEF against
       the released one, cell masters alone changed, and the comparison
       failing on a copy with one cell moved; the port checks seen to fail
       on the layout before Release 1.3's port stages
   * - H4
     - The diagnosis of the Liberty check looked at exceptions that the
       constraints do not hold, on views that the recovery would replace.
     - medium
     - The diagnosis compares the writer's and the timer's delay and slew
       net by net on the recovered layout's views.
     - ``make GRADE=1250 check-liberty`` on the recovered views, and the
       cause in the run record Setup of the 1.25 GHz grade's views at the
       AXI4-Lite inputs
   * - 1.4-R1
     - The flow's timer reads two untouched data pins of the 1.25 GHz
       layouts at 326.0 and 324.6 ps at SS, over the 320 ps limit, where
       sign-off names 288.5 and 279.5 ps; the recovery's 290 ps guard and
       every repair stage rest on the flow's reading.
     - high
     - The two read the same pins alike (within 0.6 ps where sign-off names
       a pin): sign-off names the pin nearest its own limit, and the kit
       limits XOR and XNOR outputs to 4000 ps and macro inputs not at all.
       The flow's reading holds. A guard stage on every extracted layout
       holds every data pin to 290 ps by the flow's reading, and each macro
       data input to 217.5 ps in the macro's own measure. A check of the
       project's own holds every data pin to 320 ps, macro pins converted
       from their 20 to 80% measure.
     - Run record Transitions read by the flow and by sign-off, pin by pin
       on both 1.25 GHz layouts and on the derivative; ``make
       check-transitions`` in ``make signoff``, which passes on all five
       layouts, worst 287.2 to 290.0 ps on the grades and 248.7 ps on the
       derivative (run record Data-pin guard on the extracted layouts)
   * - J1
     - The clock port's locked driver gives 60 ps only into about 14 fF,
       and no cell can stand over a macro, so a trunk from the middle of
       the south edge across the south row (30 to 40 fF) reads 130 to 150
       ps at its far end.
     - high
     - ``clk`` stands under the west channel column, and the trunk climbs
       the south channel on three buffers (beside the pin, halfway up, at
       the mouth), no trunk wire over 84 um.
     - ``make VARIANTS=narrow check-clock``: the transition at every pin
       of the tree, trunk included, at every corner and mode, worst 51.9
       ps at SS; sign-off's electrical check
   * - J2
     - A trunk that detours to the band's middle and back puts the north
       row's clock pins seven buffers from the port and the flops near the
       350 ps cap.
     - high
     - The trunk runs straight up the column, the flop tree's root and the
       two row feeds stand at the band's middle, where the trunk's mouth
       reaches them, and the tree is built as if the clock entered there.
       Every macro pin is still seven buffers from the port, with one delay
       buffer behind the root for the lead; the trial tree confirmed the
       insertion before routing.
     - Trial tree at placement: 314.6 ps at SS with the first branches,
       324.9 ps with the final ones (budget 290 to 310 ps, exceeded by the
       delay buffer); routed: insertion 340.5 / 335.7 ps, skew 67.8 ps (run
       records Floorplan and clock tree of the narrow derivative, at
       placement, and Clock tree of the narrow derivative, routed)
   * - J3
     - A mirrored macro on the base's 0.048 um grid has every pin 0.016 um
       off its M4 track, since 166.6 um is not a whole number of pitches.
     - high
     - The south row stands 0.032 um past the grid (y = 2.192 um), and the
       floorplan check holds every macro pin of both rows to an M4 track.
     - ``checks/check_floorplan.py``: 736 pins on track, and seen to fail on
       a south row at y = 2.16 um (368 pins 0.016 um off, sign-off fault
       ``south_row_on_base_grid``); sign-off's drc
   * - J4
     - ``make signoff`` did not compare Release 1.4's final DEF and GDS
       with their record, and the derivative's work edits flow settings
       that the recovery reads; the default netlist-of-record step would
       overwrite Release 1.2's netlist of record.
     - high
     - ``release/release_1_4.sha256`` and ``make check-release-1-4`` in
       ``make signoff``, landed before the derivative's changes; the
       derivative's netlist of record is ``netlist/mataro_hb_narrow.v``.
     - ``make check-release-1-4``, seen to fail on a GDS with one byte
       added; Release 1.2's, the recovery input's and Release 1.4's
       checksums in the release run (run record Release 1.5)

The review of Release 1.2 also found that the new paths have one core
period, not a control period: the busy flag runs from core registers into
``ctl_clk`` registers, and the ID from ``csr_araddr``, with its 890 ps input
delay, to the read data register. Sign-off times both as they are, with no
exception.

The review also worked these through and found them sound: the token format,
the window mapping, distance 65536 with whole-word writes, the boundary
between the SRAM and the near buffer for every ``NEAR_BYTES`` from 64 to 192,
copy throughput on 4096-byte matches (7.98 bytes per cycle), the address and
write paths into the macros, hold at the macro inputs with the early macro
clock, the pin counts and pitch on each edge, the port budgets with
registered port flops, and the match of every clock and port entry of the
limits with something in the design.

The corrected-word register was reviewed against the plan's new pipeline
table in the same way. Besides row C1, these cases were worked and found
sound:

- Latency. A literal reaches the output register at edge 3 or 4, a near copy
  at 4 or 5 and a copy from SRAM at 5 or 6, and a match may wait one edge for
  its read slot. The worst cases are 4, 6 and 7. A 3-byte match from SRAM at
  start offsets 0 to 12 leaves its word partial and reaches 7 when it waits.
  ``+test=latency`` measures 4, 6 and 7 and asserts the bound of each kind
  on every token, at both slot parities (651 tokens).
- Slots. The register lies behind the macro, so a bank is given a read only
  on the edge before a read slot and a write only on the edge before a write
  slot, and the two never meet. The assertion in ``hb_bank`` checks this in
  every bench run, and ``formal/copy_pipeline.m`` checks it with the first
  pipeline's landing edge.
- Pending writes. At distance 193, the nearest from SRAM, the beat for word
  ``D`` reads words ``D-13`` and ``D-12``. Each is written before the word
  two after it (``D-11`` or ``D-10``) can enter the write registers of the
  same banks, and both of those have left the staging register before the
  beat issues. ``+test=copies`` runs seven distances between
  ``NEAR_BYTES`` + 1 and ``NEAR_BYTES`` + 17 among other tokens.
- Unknown read data. The macro's model drives ``rd_out`` unknown after a
  cycle without a read, and the bank's register loads on every edge.
  ``hb_stage`` takes it only at the edge after a read and only in the lanes
  of the beat, and the error counters take the decoder's flags only after a
  read. ``+test=copies``, ``+test=errors`` and ``+test=random`` compare every
  byte and poison flag with the expected stream, and in the four-state
  simulator an unknown byte that is kept and not poisoned fails the compare.
- Long runs. ``+test=workload`` measures 7.94 bytes per cycle for literals
  and 7.97 for copies, against the goal of 7.9.

``formal/copy_pipeline.m`` has since been brought to the four-word staging
register, where every item lands three edges after the beat register, and
checks the 7-edge bound, the rate with ``out_tready`` high and the least
near-buffer depth (Protocol and pipeline models). Each of its
counterexamples that the block can reach has a directed case in the bench.
Case 29 needs a 16-byte literal, which the block never takes, and comes from
the model's scale alone. Model cases 20, 23 and the
lane-15 form of 28 run in ``+test=copies``, 21, 22 and 27 in
``+test=literals``, and 24, 25, 26, 28 and 30 in ``+test=backpressure``.

The review of the rebuilt macro clock branches also worked these through and
found them sound: the insertion and skew caps in both revisions, also with
the derates on the unshared branches (75 ps of skew at most in the base),
the transition at the top buffers' outputs, the upper halves of the branches
and the feed, the fit, supply and taps of the middle channel rows and their
distance from the macro pins, the revision's shorter die, which leaves the
channels as they are, hold on the scan shift paths, whose delay buffers are
common to both flops, the address path into the macros, and the control
clock, whose divider hangs below the delay buffers.

Listed misses
-------------

- The Liberty check (``make check-liberty``) fails on the SS view of the
  1.125 GHz base: the written setup of the AXI4-Lite write-address inputs
  lies up to 10.22 ps above the block's own (``csr_awaddr[6]``), over the 8
  ps allowed a pessimistic view. The cause lies in the view writer: its
  delay on the A1 arc of the control registers' enable muxes follows the
  edge at the mux's B3 input, the register's slow hold term, where the timer
  uses A1's own edge (+13.5 ps on one arc of the 1.25 GHz base of Release
  1.4). No correct input to the writer removes it, the check was not
  changed, and ``make liberty-writer-case`` shows it in 12 cells (run record
  Setup of the 1.25 GHz grade's views at the AXI4-Lite inputs). The other 14
  views pass, the 1.25 GHz base's and the derivative's among them, and the
  chip-level timing of every view passes. The miss stands in the open-item
  list under ``check-liberty``, and ``make signoff`` fails on it, so the
  design is not signed off. Three attempts to mend it failed, OpenROAD's own
  writer as a stand-in among them (run record Setup of the 1.125 GHz base's
  SS view at the AXI4-Lite inputs). Sign-off's planted fault of a raised
  hold arc on that base (``control_hold_arc_raised``) is planted in
  its TT view, since the SS view fails on its own.

- The derivative's clock keeps 6.1 ps to the 350 ps insertion cap (343.9
  ps) and 4.9 ps to the 80 ps skew limit (75.1 ps) at SS, the skew being
  mostly the SRAM lead of 60.2 ps that its hold at FF needs.

- The mutant check (``signoff run --only bench,mutants``, default draw)
  leaves one survivor, mutant 99 on the four-word staging register, which
  the bench cannot kill and the sign-off command's own proof does not
  decide. ``make mutant-proofs`` (``formal/mutants/mutants.sby``) proves
  that it changes no output in the block. Two others of the same draw change
  no output and are proved so by the sign-off command and by
  ``make mutant-proofs``. Each proof task starts from zero, and the block-level ones from
  a core reset. Every set-up is seen to fail: a visible mutation of the same
  place gives a counterexample (``search_after_first``,
  ``second_lane_every``, ``count_uncapped``, 8 to 11 s each, and
  ``room_without_retire``, about 170 s).

  .. list-table::
     :header-rows: 1
     :widths: 8 30 12 50

     * - Mutant
       - Change
       - Status
       - Reason and proof
     * - 18
       - ``hb_near_buf``: the second-word write of a literal into lane 10 of
         slot 10 is lost
       - equivalent
       - A literal has at most 8 bytes, so it reaches lane 6 of the next
         word at most. ``second_lane_bound`` proves that lanes 7 to 15 of
         ``near_literal_second`` stay low in the whole block (PDR, 5 s), and
         ``second_lane_ten`` proves the near buffer and its mutant equal
         with those lanes low (8 s). The sign-off run also proves it.
     * - 90
       - ``hb_stage``: ``hold_data`` loads in every cycle, not only after
         ``literal_valid``
       - equivalent
       - ``hold_data`` is read only in the cycle after ``literal_valid``,
         when both versions have loaded the same word.
         ``hold_data_enable`` proves a miter of ``hb_stage`` with all its
         inputs free (PDR after latch correspondence, 25 s). The sign-off
         run also proves it.
     * - 99
       - ``hb_stage``: the send choice stops after the third word
       - equivalent
       - The case cannot arise in the block. ``fourth_word_feed`` drives
         ``hb_stage`` from its own sequencer with tokens, output room and
         read data free, and proves by k-induction (smtbmc with z3, depth 8,
         under a minute) that the search never reaches the fourth word. The
         proof rests on a word being issued at most three words past the
         oldest and landing four edges later, so the oldest passes a write
         edge, where it retires once done and sent, before a fourth word can
         be in place. Its only assumption is the reset at power-up (Mataro-HB
         interface, section Resets). ``search_after_third`` then proves
         ``hb_stage`` and the mutant equal with the case excluded (423 s).
         With the room rule changed so that a word four past the oldest is
         issued without waiting for the retire (``room_without_retire``),
         the case is reached at step 12. The block-level
         ``fourth_word_bound`` stays undecided at its 600 s limit, and so
         does the sign-off command's own proof, so the sign-off run still
         counts the mutant as a survivor.
     * - 21 (third draw)
       - ``hb_stage``: lane 10 of a literal's second word is never written
       - equivalent
       - A literal has at most 8 bytes, so it reaches lane 6 of the next
         word at most. ``literal_lane_ten`` proves ``hb_stage`` and the
         mutant equal with lanes 7 to 15 of ``near_literal_second`` low,
         which ``second_lane_bound`` proves in the whole block (PDR, 9 s).
         The same change on lane 6 (``literal_lane_six``) gives a
         counterexample at step 2. The sign-off command's own proof stays
         undecided, so its third draw counts the mutant as a survivor.
     * - 24 (third draw)
       - ``hb_stage``: in slot 1's line number, the final flag of slot 2 is
         read inverted where it is the word after the oldest
       - equivalent
       - That select reads slot 2 only when slot 1 is the oldest, and then
         its age is 0, so no final flag counts. ``line_slot_one`` proves a
         miter with all inputs free (PDR after signal correspondence,
         10 s; PDR alone about 4 minutes). The same change in slot 3's line
         number (``line_slot_three``) gives a counterexample. The sign-off
         command's own proof stays undecided, as for 21.
     * - 2 (fifth draw)
       - ``hb_err_count``: ``corr_words`` loses its reset
       - equivalent after a reset of minimum length
       - ``corr_words`` is loaded from ``corr_q``, which the reset clears,
         so both hold 0 from the second reset cycle. ``corr_words_reset``
         proves the counters equal with the core reset, through its
         synchronizer, low for at least 4 cycles and 8 at power-up
         (Mataro-HB interface, section Resets; PDR, 1 s). With one-cycle
         resets allowed (``corr_words_short_reset``) ``corr_count``
         differs at step 13.
     * - 4 (fifth draw), 13 (fourth draw)
       - ``hb_bank``: the macro enable register of bank 7, or of bank 4,
         loses its reset
       - equivalent after a reset of minimum length, with the macro
         model's output undefined after an idle edge
       - ``bank_idle_in_reset`` proves in the whole block that no bank
         reads or writes from the second cycle of a core reset (PDR, 4 s);
         a staging register that keeps its pending writes through a reset
         (``pending_kept_in_reset``) fails at step 9. ``enable_reset``
         proves ``hb_bank`` and the mutant equal at every output, their
         macro pins differing only by one read in the cycle after the
         reset's first edge (PDR, 20 s); with one-cycle resets
         (``enable_short_reset``) it fails at step 14.
         ``bank_lanes_in_reset`` proves that the staging register takes no
         bank lane from the second cycle of a reset (27 s;
         ``bank_lanes_at_reset`` fails at step 2). Not proved: the proofs
         take the macro's output after an idle edge as undefined, as the
         bench's SRAM model does. A macro that holds its last word keeps
         the extra read's word until the bank next reads, and no proof
         shows that the block never uses a bank's word before its first
         read after a reset.

- Row S2 covers launch-off-capture only. The gate's test enable is
  ``scan_en``, so ``ctl_clk`` rises on every shift edge, and an at-speed
  pattern launched off the last shift edge with the enable register loaded
  with 1 would clock ``ctl_clk`` on two consecutive core edges. Patterns for
  this block must launch off capture. The scan simulation has no delays, so
  the gate's own timing rests on static timing.
- The mixed-traffic cases of the model and the bench were also killed by
  older runs on every hand mutation tried (the room rule, the crossing
  beat's second word), so none of them is shown to be the only case that
  catches its fault.
- Literals that cross a word are not model-checked. The model's literal is
  one byte, and crossing literals rest on the bench.
- Row F1's bench run took its first register write 8 core edges after the
  control edge of the arm in Release 1.2, where the slave can take one at 6,
  and a control reset between the load of the injected word and its store
  had no test. Both were added to ``+test=injection`` after that release
  (run record Bench additions after Release 1.2). A write can be taken only
  at a control edge, so the edge 6 core edges after the arm is the only one
  that was missing. Whether a core reset in the load-to-store window stores
  or drops the word still cannot be seen at the ports, and the specification
  leaves that order free.
- The Python model has no time, so it cannot hold a word between its load
  and the SRAM write. The busy window rests on the bench.
- With a second draw of mutants (``--seed 2``), mutant 23 (bit 6 of the
  data in bank 3's decoder) survived the bench of Release 1.2, whose errors
  run injects one random bit per bank. ``+test=errors`` now also injects
  every data and check bit alone into a word of every bank, and the
  second draw catches it (run record Bench additions after Release 1.2).
- A third draw of mutants (``--seed 3``) left 6 survivors on the bench of
  Release 1.2 with the additions above, 25 of 30 under the 85% bar. The
  bench now catches four of them: mutant 9 (a stuck syndrome bit at a
  check-bit compare of bank 7's decoder) by double errors of every
  syndrome next to a column in every bank, 25 and 27 in the staging
  register by a last token without bytes behind a full word already sent
  and by a literal landing on the edge that sends the partial beat before
  it, and 107 (the reset value of the arm's edge detector) by arms at each
  control edge around the end of a core reset. Mutants 21 and 24 change no
  output and are proved so above, but the sign-off command's own proof
  does not decide them, so the third draw reads 28 of 30 (run record Bench
  additions after Release 1.2).
- The fourth and fifth draws (``--seed 4`` and ``--seed 5``) passed their
  bars with 29 of 30 and 18 of 20, and 26 of 30 and 19 of 20, and left
  eight survivors. The bench now catches five of them: 92 and 110 of the
  fourth draw by a word that fills at landing behind an older sent word
  still waiting for its write register, and by PROTO_COUNT driven through
  every bit to 0xFFFF (CORR_COUNT and UNCORR_COUNT are also driven to
  0xFFFF and held, which reaches the counters' saturation branches), and
  6, 13 and 96 of the fifth by ``irq`` through a control reset, a moved
  control clock phase and a read held behind a waiting response. The
  other three lose a reset that a reset of minimum length makes
  unobservable, as proved above. The sign-off command's own proof does
  not decide them, so the draws read 29 of 30 and 28 of 30, and 20 of 20
  in control (run record Bench additions after Release 1.2).
