Mataro-HB interface
===================

Mataro-HB takes literal and match tokens from the entropy decoder on its west
edge, keeps the last 64 KB of each stream in eight SECDED-protected SRAMs, and
sends the decompressed stream east as 128-bit AXI4-Stream. This note gives
what is seen at the ports and in the registers, fully enough to verify the
block from. The floorplan, pipeline and budgets are in the Mataro-HB plan.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``.

================  ====  =====  ====  ==========================================
Port              Dir   Width  Edge  Function
================  ====  =====  ====  ==========================================
``clk``           in    1      S     core clock, 1.125 GHz
``rst_n``         in    1      S     core reset, asserted low, asynchronous
``ctl_rst_n``     in    1      S     control reset, asserted low, asynchronous
``ctl_phase``     in    1      S     phase of the control clock, on ``clk``
``tok_valid``     in    1      W     token valid
``tok_data``      in    104    W     token, format below
``tok_ready``     out   1      W     token ready
``out_tvalid``    out   1      E     output beat valid
``out_tready``    in    1      E     output beat ready
``out_tdata``     out   128    E     output bytes, lane ``j`` in bits ``8j+7:8j``
``out_tkeep``     out   16     E     lane ``j`` carries a byte
``out_tuser``     out   16     E     lane ``j`` carries a poisoned byte
``out_tlast``     out   1      E     the beat holds the last byte of a stream
``csr_awvalid``   in    1      S     AXI4-Lite write address valid
``csr_awready``   out   1      S     write address ready
``csr_awaddr``    in    12     S     write byte address
``csr_wvalid``    in    1      S     write data valid
``csr_wready``    out   1      S     write data ready
``csr_wdata``     in    32     S     write data
``csr_wstrb``     in    4      S     write byte strobes
``csr_bvalid``    out   1      S     write response valid
``csr_bready``    in    1      S     write response ready
``csr_bresp``     out   2      S     write response, always OKAY (00)
``csr_arvalid``   in    1      S     read address valid
``csr_arready``   out   1      S     read address ready
``csr_araddr``    in    12     S     read byte address
``csr_rvalid``    out   1      S     read data valid
``csr_rready``    in    1      S     read data ready
``csr_rdata``     out   32     S     read data
``csr_rresp``     out   2      S     read response, always OKAY (00)
``irq``           out   1      S     interrupt, asserted high, on ``ctl_clk``
``scan_en``       in    1      S     scan shift enable
``scan_in``       in    8      S     scan chain inputs
``scan_out``      out   8      S     scan chain outputs
================  ====  =====  ====  ==========================================

The AXI4-Lite ports and ``irq`` are sampled and driven on ``ctl_clk``, the
rising edges of ``clk`` that follow a sampled high ``ctl_phase`` (see Clocks).
The AXI4-Lite interface has no ``awprot`` or ``arprot``. In functional mode
``scan_en`` is held low and ``scan_out`` has no defined value.

No output depends combinationally on an input. Every output comes from a
register, or from registers through a gate (the AXI4-Lite ready and valid
outputs are also masked by the synchronized control reset).

Clocks
------

``ctl_clk`` is made inside the block from ``clk``. The block registers
``ctl_phase`` on every rising edge of ``clk``. When it samples ``ctl_phase``
high at edge ``n``, and the control clock did not rise at edge ``n``, then
``ctl_clk`` rises at edge ``n+1``, for half a core cycle. The chip's clock controller drives
``ctl_phase`` high in every other core cycle, so ``ctl_clk`` runs at
562.5 MHz. The host's AXI4-Lite clock must rise on the same core edges: that is,
on the edge after the one that samples ``ctl_phase`` high, exactly as the block
does. Where the controller moves that phase, by holding ``ctl_phase`` low or
high for an extra cycle, ``ctl_clk`` follows by the same rule. ``ctl_phase``
may stay low for any number of cycles while no AXI4-Lite transfer and no reset
is under way. Core events then wait pending, and reach STATUS and ``irq`` once
``ctl_clk`` runs again.

::

   clk        _/‾\_/‾\_/‾\_/‾\_/‾\_/‾\_/‾\_
   edge        0   1   2   3   4   5   6
   ctl_phase  ‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\__
   ctl_clk    _____/‾\_____/‾\_____/‾\_____    rises at 1, 3 and 5

Because ``ctl_clk`` never rises on two consecutive core edges, a
``ctl_phase`` held high, or a gate enable loaded by scan, gives at most half
the core rate. The divider has no reset: neither reset stops, starts or moves
``ctl_clk``. In scan shift (``scan_en`` high) every register is clocked by
``clk``.

Resets
------

Each reset is asserted low and may be asserted and released at any time. Each
passes through a two-stage synchronizer in its own clock domain, and all
registers use the synchronized reset synchronously.

=============  =================  ===========================================
Reset          Minimum length     Clears
=============  =================  ===========================================
``rst_n``      4 ``clk`` cycles   token input, copy pipeline, SRAM control,
                                  staging, near buffer, output stream, error
                                  counters, stream offset, injection in
                                  progress
``ctl_rst_n``  8 ``clk`` cycles   AXI4-Lite slave, control and status
               (4 ``ctl_clk``)    registers, ``irq``
=============  =================  ===========================================

The minimum lengths cover the two synchronizer stages plus one cycle in which
every register of the domain sees its reset. Both synchronizers act on clock
edges, so ``clk`` must run and ``ctl_phase`` must toggle while a reset is
low. At power-up both resets must be low together for at least 8 ``clk``
cycles, since only a full reset clears the pending status events. Until
``ctl_phase`` has been sampled low once, the state of the divider is not
known. Both resets may be asserted
together, in any order and overlap.

A core reset alone (``rst_n``):

- drops every token in flight and the stream under way. ``out_tvalid`` falls
  within 3 cycles of the assertion at the pin and stays low until a new token
  is taken. A beat that was offered and not taken is withdrawn.
- holds ``tok_ready`` low from the first cycle of the synchronized reset until
  one cycle after it ends, so that the first token can be taken at edge 3,
  counting as edge 0 the first edge of ``clk`` at which ``rst_n`` is high. The
  first token after the reset starts a new stream at offset 0.
- does not change the control registers, ``irq`` or a first-poison event that
  is on its way to them.
- leaves the SRAM contents in place. They are never read before they are
  written again, since every match must stay inside its own stream.

A control reset alone (``ctl_rst_n``):

- drops any AXI4-Lite transfer in progress. ``csr_bvalid`` and ``csr_rvalid``
  fall, and ``csr_awready``, ``csr_wready`` and ``csr_arready`` stay low while
  the synchronized reset is active.
- clears STATUS, IRQ_ENABLE, the first-poison offset and the injection
  registers, and lowers ``irq``. Counting as edge 0 the first edge of
  ``ctl_clk`` that samples ``ctl_rst_n`` low, these registers see the reset
  at edge 2, and ``irq`` is low from edge 2 on. Counting again from the first
  edge that samples ``ctl_rst_n`` high, they leave the reset at edge 2, and
  ``irq`` stays low at least until edge 3, since IRQ_ENABLE is then clear.
- leaves the stream, the core pipeline and the error counters running.
- does not lose a status event from the core: an event that the control side
  had not taken before the reset is taken after it. An event taken at edge 1
  is taken again after the reset. One taken at edge 0 or earlier is cleared
  with STATUS.

No port accepts a transfer while the logic behind it is in reset.

Token link
----------

A token is taken at each rising edge of ``clk`` at which ``tok_valid`` and
``tok_ready`` are both high. ``tok_valid`` must not wait for ``tok_ready``.

=============  ========================================================
Bits           Field
=============  ========================================================
``[63:0]``     literal bytes; byte ``k`` in bits ``8k+7:8k`` is ``k``-th in
               stream order
``[67:64]``    literal count, 0 to 8
``[83:68]``    match length, 1 to 65535
``[99:84]``    match distance minus one (distance 1 to 65536)
``[100]``      kind: 0 literal, 1 match
``[101]``      last token of the stream
``[103:102]``  reserved, ignored
=============  ========================================================

A literal token appends its first ``count`` bytes to the stream. A match token
appends ``length`` bytes, each equal to the byte ``distance`` positions
earlier in the stream, so a match whose distance is shorter than its length
repeats its own output. Fields of the other kind are ignored.

The stream offset counts the bytes of the current stream from 0. A token with
``last`` set ends the stream after its bytes, and the next token starts a new
stream at offset 0. A literal token with count 0 and ``last`` set ends the
stream without adding bytes.

Protocol errors
~~~~~~~~~~~~~~~

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
literal count above 8                    8 bytes are appended, all poisoned
literal count 0 without ``last``         nothing is appended
match length 0                           nothing is appended
match distance above the stream offset   ``length`` bytes are appended, all
at the match's first byte                poisoned
=======================================  ======================================

Each case raises the PROTO event (see Registers). A token that meets any of
these cases raises one PROTO event and counts once in PROTO_COUNT. ``last``
acts as usual in every case.

Output stream
-------------

The output carries the stream in aligned 16-byte words: a beat holds bytes of
one word, byte offset ``o`` of the stream in lane ``o mod 16``. The bytes of a
beat are contiguous in the word, and beats of one word come in stream order
and never repeat a byte. ``out_tkeep`` marks the lanes that carry bytes.
Lanes whose ``out_tkeep`` bit is low carry zero in ``out_tdata`` and
``out_tuser``.

A word is sent in one beat when it is complete. It is sent in part, and the
rest in later beats, once the oldest of its unsent bytes has spent two cycles
in the staging register. So the merged beats of a word, not the
beats themselves, are what a checker compares with the reference model.

``out_tlast`` is set on the beat that carries the last byte of a stream.
When the end of the stream is known only after its last byte has left (a last
token that adds no byte, or a last byte already sent in a partial beat), the
block marks the end with one beat whose ``out_tkeep`` is all zero and whose
``out_tlast`` is set. Which of the two forms a stream gets depends on timing,
so a checker must accept both. A stream of no bytes always gives one empty
beat.

``out_tuser[j]`` is set when the byte of lane ``j`` is poisoned. The data of a
poisoned byte has no defined value. The output follows AXI4-Stream: once
``out_tvalid`` is high, the beat stays unchanged until it is taken (a core
reset aside).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Matches at distances up to ``NEAR_BYTES`` are served from the near buffer,
which holds the last ``NEAR_BYTES`` bytes made, and longer ones from SRAM.
``NEAR_BYTES`` is 192 (package ``hb_pkg``). It may be set from 80 to 192 in
steps of 16. Below 78 a copy could read an SRAM word whose write is still
waiting.

The latency of a token is counted from the edge that takes it to the edge that
loads the output register with the first beat carrying its first byte. For
example, a token taken at edge 0 whose beat is loaded at edge 6 is offered on
the output from edge 6 and first sampled at edge 7: its latency is 6. A token
with no bytes has no latency. With no earlier token in flight and
``out_tready`` high, the latency of every token is at most 7, for every kind,
distance and start offset. The worst case of each kind is a bound that the
testbench holds:

=============================================  =======
Token                                          Latency
=============================================  =======
literal                                        6
match, distance up to ``NEAR_BYTES``           7
match, longer distance (read from SRAM)        7
=============================================  =======

A token taken with nothing in flight lands in the staging register four
edges after it is taken, and its first beat is loaded one edge later when it
fills its word to the end or holds the stream's last byte, or two edges later
otherwise. Match beats start only on every other edge (the
read slots), counted from the end of the core reset, so a match token may
wait one edge for its slot.

With ``out_tready`` held high the block sustains 8 bytes per cycle for
8-byte literal tokens back to back, for matches of 4096 bytes and more at
distances from ``NEAR_BYTES`` to 65536, and for 8-byte literal tokens
alternating with 8-byte matches at any distance from ``NEAR_BYTES`` to 65535
and any start offset. The literal rate holds across stream ends for streams
of 16 bytes and more. A stream of a single 8-byte token runs at about half
rate, because the end of each stream is sent before the next begins. After
a run of streams of one word each, a token may wait one cycle while the
oldest word of the staging register waits for its bank write register. A match of ``L`` bytes takes ``ceil(L/16)`` beats, one every two
cycles, whatever its start offset.

A match is split into beats of 16 bytes from its first byte, and the last
beat takes the rest. A beat may start at any lane and run into the next
16-byte word. It reads the 4-byte source words that hold its bytes.

Errors and poison
-----------------

Each 32-bit word of the history is stored with seven check bits of a (39,32)
Hsiao code: stored bits ``[31:0]`` are data and ``[38:32]`` are check bits.
Column ``i`` of the check matrix for data bit ``i`` is the ``i``-th 7-bit
value with exactly three bits set, counting in increasing order from 0 (so
bit 0 has 0000111, bit 1 0001011, bit 31 1100010). Check bit ``k`` has the
column with only bit ``k`` set. Check bit ``k`` is the XOR of the data bits
whose column has bit ``k`` set.

Every word read from SRAM is decoded on the way to the output. The syndrome
(stored check bits XOR check bits of the stored data) falls in one of three
classes:

================================  ============================================
Syndrome                          Outcome
================================  ============================================
zero                              clean
equal to one column of the code   the bit is corrected; CORR event, counted
anything else                     uncorrectable: the word's bytes that the
                                  beat uses are poisoned; UNCORR event, counted
================================  ============================================

A word is written to SRAM with its four bytes. If any of them is poisoned, the
word is written with all seven check bits inverted. Its syndrome is then
1111111 (uncorrectable), and stays uncorrectable after any further single-bit
upset, so the whole word reads back poisoned. Two further upsets can give the
syndrome of a data column, and the word is then taken as corrected. Poison therefore moves at byte
grain through the near buffer (distances up to ``NEAR_BYTES``) and at word
grain through the SRAM (longer distances).

The counters count decoded words: each read of a word that holds at least one
source byte of a beat counts once, so a source word that two beats share is
counted twice. At the end of a stream only the 4-byte words that hold stream
bytes are written, and the rest of such a word is undefined. A corrected word is not written back.

First-poison offset
~~~~~~~~~~~~~~~~~~~

When a beat is loaded into the staging register with a poisoned byte, the core
raises a POISON event carrying the stream offset of the lowest poisoned byte
of that beat. The control side takes each event, sets STATUS.POISON, and, if
STATUS.POISON was clear, latches the offset into FP_OFFSET. So FP_OFFSET holds
the offset of the first poisoned byte since STATUS.POISON was last cleared.

The core keeps one event of each kind pending until the control side has
taken it. Further events of a kind that is already pending are merged with it,
and a merged POISON event keeps the earlier offset. The pending events are
cleared only when the control side takes them, or when both resets are active
at the same time after their synchronizers; a core reset alone keeps them. An
event sets its STATUS bit, and ``irq`` where enabled, by the fourth control
edge after the output register is loaded with a beat that holds a byte it
concerns. For a PROTO event of a token without bytes, count from the stream's
next beat.

Error injection
~~~~~~~~~~~~~~~

Writing INJ_CTRL with ARM set arms one injection on the BANK that INJ_CTRL
holds after that write. The next word written to that bank after the core has
taken the arm is stored with INJ_DATA
XORed into its data bits and INJ_CHECK XORed into its check bits, after
encoding and after any poison marking. A core reset cancels the injection,
and an arm taken during a core reset is dropped. The core's registers leave
the reset at edge 2 (edges are counted as below), so an arm taken at a
control edge up to edge 1 is dropped, and one taken at edge 2 or later
arms.

The injection is busy from the core edge after the control edge that takes
the arm until the edge at which the SRAM stores the injected word. While it
is busy, ARM (INJ_CTRL[8] and STATUS[8]) reads 1, and writes to INJ_CTRL,
INJ_DATA and INJ_CHECK are ignored, with an OKAY response. A control edge
that takes a read or a write acts on the value that busy had before that
edge. So the injected word carries exactly the bank that the arming write
leaves in INJ_CTRL and the masks written before the arm, and a write issued after ARM has been read as 0 always takes
effect.

The SRAMs read at read slots and write at write slots. Counting as edge 0 the
first edge of ``clk`` at which ``rst_n`` is high after a core reset, the read
slots are the even edges from edge 2 on, and the write slots are the odd
edges between them. The injected word is loaded into its bank write register
at the edge after it is complete in the staging register, or at a later edge
while earlier words of its group of banks (0 to 3 or 4 to 7) wait for the
SRAM. Busy falls at the first write slot after that load:

=======================  ================================
Load at edge ``L``       SRAM stores the word, busy falls
=======================  ================================
read slot                edge ``L+1``
write slot               edge ``L+2``
=======================  ================================

For example, a literal token taken at edge ``T`` with nothing in flight
lands at edge ``T+4``. If
it completes the 16-byte word that holds the injected word, and no earlier
word of that group waits, the load is at edge ``T+5`` and busy falls at edge
``T+6`` or ``T+7``.

Bank ``b`` holds the words whose stream offset divided by 4 is ``b`` modulo 8.

Registers
---------

32-bit registers on AXI4-Lite, at byte addresses. Reads of unlisted addresses
return 0, and writes to them are ignored. Every response is OKAY. Writes obey
``csr_wstrb`` byte by byte.

=======  ============  ======  =================================================
Offset   Name          Access  Fields
=======  ============  ======  =================================================
0x000    ID            RO      0x4842_0002
0x004    STATUS        W1C     [0] POISON, [1] PROTO, [2] CORR, [3] UNCORR;
                               [8] INJ_ARMED (RO)
0x008    IRQ_ENABLE    RW      [3:0] enable for STATUS[3:0]
0x010    FP_OFFSET_LO  RO      first-poison offset, bits 31:0
0x014    FP_OFFSET_HI  RO      first-poison offset, bits 63:32
0x020    CORR_COUNT    RO      [15:0] corrected words, saturating
0x024    UNCORR_COUNT  RO      [15:0] uncorrectable words, saturating
0x028    PROTO_COUNT   RO      [15:0] protocol errors, saturating
0x030    INJ_CTRL      RW      [2:0] BANK; [8] ARM (write 1 to arm, reads 1
                               while the injection is busy)
0x034    INJ_DATA      RW      [31:0] data-bit mask
0x038    INJ_CHECK     RW      [6:0] check-bit mask
=======  ============  ======  =================================================

``irq`` is high while any bit of STATUS[3:0] is set with its enable.
FP_OFFSET keeps its value when STATUS.POISON is cleared, until the next
POISON event latches a new one; a control reset sets it to 0. The counters
lag the reads they count by up to three core cycles. STATUS
bits are set by events from the core, and cleared by writing 1. The counters
live in the core domain and are cleared by the core reset alone.

The slave takes a write when ``csr_awvalid`` and ``csr_wvalid`` are both
high and no write response is waiting: it raises ``csr_awready`` and
``csr_wready`` together for one control cycle, one cycle after it sees both
valid, and raises ``csr_bvalid`` in the next cycle. An address is never taken
without its data. Reads work the same way with ``csr_arready`` and
``csr_rvalid``. So the slave takes at most one write and one read every three
control cycles. ``csr_rdata`` has no defined value while ``csr_rvalid`` is
low. All 12 address bits are decoded, so an address that is not a multiple of
4 is unlisted.

Where requests meet
-------------------

=================================================  ===========================
Case                                               Outcome
=================================================  ===========================
a read beat and a write in one bank on one edge    never happens: reads use
                                                   even slots, writes odd ones
a copy reads bytes still in the staging register   sees them: every distance
                                                   up to ``NEAR_BYTES`` is
                                                   served from the near buffer,
                                                   which holds every byte made
a copy reads a word whose write is still waiting   cannot happen: such words
                                                   lie within 78 bytes
a read and a write of one register taken in the    the read returns the value
same control cycle                                 before the write
a STATUS clear and an event of the same bit in     the bit stays set; for
the same control cycle                             POISON the new offset is
                                                   latched
an event and a control reset in the same cycle     the event is taken after
                                                   the reset
an event and a core reset in the same cycle        the event is kept and taken
an arm taken at edge 1 after a core reset, the     dropped, since the core's
last edge before the core's registers leave it     registers leave the reset
                                                   at edge 2
an arm taken while a word for the chosen bank is   that word or the next one
complete in the staging register or waits in its   is hit; the order is free
bank write register
a write to INJ_CTRL, INJ_DATA or INJ_CHECK taken   ignored, with an OKAY
while the injection is busy                        response; an ARM bit in it
                                                   arms nothing
such a write taken at the control edge at which    ignored, since the edge acts
the SRAM stores the injected word                  on busy before it falls
a read of ARM taken at the control edge at which   reads 1; a read at the next
the SRAM stores the injected word                  control edge reads 0
a read of ARM taken at the control edge after the  reads 1; a read taken at the
one that takes the arm                             arm's own edge reads 0
a control reset alone while the injection is busy  INJ_CTRL, INJ_DATA and
                                                   INJ_CHECK are cleared, and
                                                   the core keeps the
                                                   injection. If the word is
                                                   not loaded by the edge at
                                                   which the cleared registers
                                                   reach the core, the next
                                                   word written to bank 0 is
                                                   hit with zero masks, so
                                                   nothing changes. A word
                                                   loaded at that edge or
                                                   earlier is stored with the
                                                   masks written before the
                                                   arm or with zero masks; the
                                                   order is free. ARM reads 1,
                                                   and the three registers
                                                   ignore writes, until that
                                                   word is stored
a core reset alone while the injection is busy     the injection is cancelled
                                                   and busy falls within 3
                                                   cycles of the assertion at
                                                   the pin. A word already
                                                   loaded is stored or
                                                   dropped; the order is free.
                                                   The masks and BANK keep
                                                   their values, and every
                                                   write taken after the reset
                                                   takes effect
the last word of one stream and the first word of  the later word waits one
the next need the same bank write register         cycle; both are written
a last token with no bytes while an empty end      the token waits until that
beat is still owed                                 beat has been sent
counters at 0xFFFF                                 they hold
=================================================  ===========================
