Mataro-HB design review
=======================

The plan was reviewed before design work began, against the requirements
alone. Each finding was worked as a concrete case through the plan, and the
plan was changed as the table says. Rows R1 to R9 come from that review. Rows
S1 to S3 came from reading the plan against the specification while it was
written. Row C1 comes from the same review of a later change, the register
that holds each bank's corrected word (section Pipeline). A later change to
the architecture is reviewed the same way and adds its rows here.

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
       outline at 51.4% (First placement of both outlines). Still missing:
       the utilization of a routed layout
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
       consecutive edges. Still missing: an assertion on ``ctl_clk`` in the
       testbench. The rule rests on ``hb_clk_div``, whose enable flop loads
       ``ctl_phase`` and not its own value
   * - S3
     - A poison event raised while the control side is in reset, or followed
       by a core reset before the control side has taken it, is lost, so
       ``FP_OFFSET`` and ``irq`` miss a poisoned stream.
     - high
     - The event stays pending in core-clock flops that only the control
       side's acknowledgement, or both resets together, clear (section
       Resets).
     - ``+test=resets`` (a POISON event against each reset alone and both,
       at 16 offsets, and a control reset held while POISON and PROTO events
       are raised)
   * - C1
     - 8-byte literal tokens alternate with 8-byte matches at distance 1000,
       from word offset 0, with ``out_tready`` high. Each literal follows a
       bank beat and waits one edge. It takes the edge on which the next
       match beat could issue, and that beat waits for the next read slot.
       The stream moves one token every two cycles, 4.0 bytes per cycle,
       where the same stream at distance 100 moves 8.0, as any distance did
       in the first pipeline, whose bank beats landed with near ones.
     - medium
     - Open. The rates that the goals hold, literal runs and matches of 4096
       bytes, are 7.94 and 7.97 bytes per cycle. Loading every literal into
       ``hb_stage`` one edge later, at edge 3, would let a literal follow a
       bank beat at once and land with it, at a literal latency of 5. That
       change is neither made nor checked.
     - Measured once by driving this sequence into the testbench (4.0 and
       8.0 bytes per cycle). Still missing: a bench run that bounds the rate
       of mixed tokens. ``+test=lz4like`` prints its rate (1,200 tokens in
       2,695 cycles) without a bound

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

``formal/copy_pipeline.m`` now lands bank beats at edge 4, has the literal
wait and two streams, and checks the 7-edge bound (Protocol and pipeline
models). Each of its counterexamples has a directed case in the bench.

Listed misses
-------------

- Three mutants of the staging register survive the bench. Stuck-at-1 of
  ``unsent[new_slot]`` in the send choice needs a state that no input
  reaches (a fully sent new word beside an old word refused twice in a row).
  Inverting the "older goes first" term of ``capture`` loses only the SRAM
  word of a stream that has ended. Inverting ``done[new_slot]`` changes how a
  word is split into beats, never its bytes, and the specification leaves
  the split to timing. None of them can be seen at the ports as specified.
- Row S2 covers launch-off-capture only. The gate's test enable is
  ``scan_en``, so ``ctl_clk`` rises on every shift edge, and an at-speed
  pattern launched off the last shift edge with the enable register loaded
  with 1 would clock ``ctl_clk`` on two consecutive core edges. Patterns for
  this block must launch off capture. The scan simulation has no delays, so
  the gate's own timing rests on static timing.
- Row C1 is open: the bench prints the alternating rate (4.02 bytes per
  cycle at distance 1000) and does not fail on it.
