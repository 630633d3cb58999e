Protocol and pipeline models
============================

The ordering rules of Mataro-HB are checked with two Murphi models. First versions
of both were written before the RTL of ``hb_copy_seq`` and ``hb_stage``,
which followed their slots and room rule. The models were finished and first
run while that RTL was being written, and the copy model was then brought up
to the pipeline as built, which registers the corrected word in the bank. The
copy model now follows the pipeline of review row C1 (Mataro-HB design
review), in which every item lands in the staging register three edges after
the beat register and the staging register holds four words. It also splits
a match into beats of one line from the match's first byte, so that a beat
may start at any lane and run into the next line.
``formal/token_link.m`` covers the token handshake into ``hb_tok_in`` and the
output handshake out of ``hb_out``. ``formal/copy_pipeline.m`` follows the
copy pipeline edge by edge, with the read and write slots, the literal delay
registers, the decoder register, the staging register, the near buffer, the
bank write registers and the output buffer. Both models take one rule per core
edge, in which the environment chooses its inputs (a token or none, and
``out_tready``) and every register is updated from the values it held before
the edge.

Running the models
------------------

``make model`` (from ``formal/model.mk``) translates each model with rumur
(Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and
runs it with four threads and a limit of 300 s. Besides the two models it runs
``copy_depth``, which is the copy model with the constants of its five-stream
run (``MODEL_CONFIGS``). It fails when rumur is missing, when a verifier
reports an error (a cover that is never reached counts as one), or when one
runs past the limit. ``make model-mutants`` runs
edited copies of the models, each of which must fail with its own message (see
Checks seen to fail). Neither target runs in CI.

Token link model
----------------

The producer offers numbered tokens, each of which turns into one or two
beats, and holds a token until it is taken. ``hb_tok_in`` is a register and a
one-entry skid, with ``tok_ready`` registered and low exactly while the skid is
full. The sequencer takes a token from the register when it has issued the
last beat of the previous one. The datapath is a fixed pipeline of three
registers (beat register, SRAM read, staging) that ends in an output buffer of
five beats. The consumer drives ``out_tready`` freely.

A message that a state does not expect is an error: a token taken while the
skid is full, a beat that arrives at a full output buffer, and a sequencer that
takes a token while it still splits another. The consumer checks that every
beat arrives once and in order (token number and beat index), and that an
offered beat stays valid and unchanged until it is taken. An invariant holds
the sequencer to full rate while ``out_tready`` has stayed high, and a liveness
property requires that every state can drain.

The sequencer issues a beat only when the beats in the pipeline plus those in
the output buffer leave a free entry, counted from registers alone so that
``out_tready`` drives no issue logic. Full rate then needs a buffer of the
pipeline depth plus two.

Copy pipeline model
-------------------

The model is scaled down by eight in bytes and keeps the block's edges and
slots. A line of two bytes stands for the 16-byte word, so that a run of ten
bytes fills the four-line staging register and empties it again. It is run in
two forms, which differ only in their constants:

=========================  =====================  =====================  ======================
Item                       Main run               Five-stream run        Block
=========================  =====================  =====================  ======================
bank word                  1 byte                 1 byte                 4 bytes
line (output word, write)  2 bytes                2 bytes                16 bytes
banks                      4, in two groups       4, in two groups       8, in two groups
staging register           4 lines                4 lines                4 words
literal bytes per token    1                      1                      up to 8
match length               1 to 4                 1 or 2                 1 to 65535
match beat                 2 bytes from any lane  2 bytes from any lane  16 bytes from any lane
``NEAR_BYTES``             7                      8                      80 to 192
output buffer              2 beats                2 beats                register and one skid
streams per run            2                      5                      unbounded
stream lengths             up to 10, then up to   1, 1, 1, 1, then up    unbounded
                           2, 10 in all           to 12
tokens of the streams      any                    one literal each in    any
                                                  the first four
``out_tready``             any                    high                   any
=========================  =====================  =====================  ======================

The main run (``copy_pipeline``) holds every check of the model. Its
``NEAR_BYTES`` of 7 is the least at which its two streams never read a
pending word, so reads from SRAM come as close as they can, at distances 8
and 9 (section Near-buffer depth). The five-stream run (``copy_depth``)
starts with four streams of one literal each. Their words all use the write
register of banks 0 and 1, one an edge, so the first word of the fifth stream
waits longest for its write. That run sets the least ``NEAR_BYTES``.

A match is split as in ``hb_copy_seq``. Every beat but the last carries two
bytes (a line) from the match's first byte on, and the last beat takes the
rest. A beat that starts at lane 1 runs into the next line, lands in both
lines at one edge, and the room rule counts its second line. Literals have
one byte, so that a model byte stays eight bytes of the block, and never
cross a line. A literal of two bytes would stand for a 16-byte literal,
which the block does not take. With such literals the main run read a
pending word at ``NEAR_BYTES`` of 5 with no literal crossing a line (two-byte
literals at offsets 0 and 4 around a line-long match), because lines then
fill at twice the block's rate. The crossing literal is therefore left to the
bench.

Four covers must each be reached in every run, or rumur reports an error: a
match beat from the near buffer that crosses a line, one from SRAM, a later
beat of a match that crosses a line, and a crossing beat that takes the last
of the four staging lines. Two of them are void where the run cannot make
the case. The five-stream run has matches of one beat, and in the main run a
crossing beat from SRAM would start at offset 9 at least and end past the run
(``FAR_CROSSING`` says which runs must reach it).

Timing follows the pipeline of row C1. A token enters the token register at
edge 0 and the sequencer loads the beat register at edge 1, a match beat only
when edge 2 is a read slot. For a match from SRAM the SRAM samples the read at
edge 2 and each bank registers its corrected word at edge 3. A near beat
registers its select at edge 2 and reads the buffer at edge 3. A literal, or an
end of stream without bytes, passes the hold register at edge 2 and the land
register at edge 3. Every item lands in ``hb_stage`` at edge 4, so one item
lands at an edge and the items land in the order in which they were issued.
The output register is loaded at the next edge when the line is complete, or
two edges after the bytes land when it is not. A line is copied into its
group's bank write register on the edge after it is complete, or later while
that register still holds a word, and written in the next write slot. The
beat register holds one item at a time, so the model keeps one record for the
read and hold stages and one for the decode and land stages.

Every byte is represented by its place in the run. The stream offset, which
restarts at 0 after a ``last`` token, gives its lane, bank and SRAM line. Each
SRAM word carries the number of the stream that wrote it, so a read that finds
an earlier stream's word is caught. Each fetch from SRAM or the near buffer
is checked against the rule of a match (the byte equals the byte that lies the
distance back, inside the same match or before it, and in the same stream).
By induction every output byte then equals the reference stream's byte for
every choice of literal values. Bytes must land and leave in order, exactly
once, and ``out_tlast`` must come once per stream, after its last byte and
before the next stream's first. The model also checks:

- every match beat but the last carries a whole line
- no read and write in one bank on one edge
- no SRAM read of a line whose write is pending or not yet made
- the near buffer holds every byte that it is asked for
- every byte lands in order and finds a staging line
- no bank write register is loaded while it holds a word
- at most one empty last beat is owed at a time
- while ``out_tready`` has stayed high, no byte waits more than two edges in
  the staging register, and the sequencer issues what it holds at once. A
  match beat may wait for the edge before a read slot and an end of stream for
  the empty beat owed before it. The sequencer waits for a staging line only
  at a stream boundary, or while the oldest line waits for a write register
  that lines of earlier streams hold, and then for one edge at a time
- with ``out_tready`` high, some stage moves within four edges while any
  token or byte is in the block (this is the deadlock check)
- the latency of each token taken while no earlier token, item, unsent byte
  or owed empty beat is in the block, with ``out_tready`` high: at most 6 edges
  for a literal and 7 for a match from the near buffer or from SRAM

The check that the sequencer issues what it holds is the rate check of row
C1. With the earlier rule put back (no literal on the edge after a bank beat)
it fails on the review's own case, a literal right after a match from SRAM.

Results
-------

The run of ``make model`` on this revision, four verifier threads:

=================  ==========  ===========  ======  ==============
Run                States      Rules fired  Time    Result
=================  ==========  ===========  ======  ==============
token_link         110,339     540,170      3 s     no error found
copy_pipeline      4,563,499   35,276,684   204 s   no error found
copy_depth         1,886,099   9,415,194    140 s   no error found
=================  ==========  ===========  ======  ==============

The whole target took about 6 min with the compiles. The split into
line-long beats raised the main run from 3.6 to 4.6 million states and the
five-stream run from 1.4 to 1.9 million. Each crossing cover was reached in
both copy runs:

================================================  =============  ==========
Cover                                             copy_pipeline  copy_depth
================================================  =============  ==========
match beat from the near buffer crosses a line    657,410        264,782
match beat from SRAM crosses a line               void           11,799
later beat of a match crosses a line              11,336         void
crossing match beat takes the last staging line   111,320        58,088
================================================  =============  ==========

A void cover counts every state. The main run with an 11-byte first stream
and ``NEAR_BYTES`` of 8 reaches the crossing beat from SRAM as well (6,760
times) and passes, but it took 400 s (8.1 million states), and with a
second stream of one byte it still ran past 300 s. The main run therefore
stays at 10 bytes. The copy model used to
run at twice this scale (a line of four bytes) with a two-word staging
register. At that scale a run of 12 bytes holds three lines, which never fill
four, and a run long enough to read from SRAM past the near buffer (14 bytes)
had not finished after 400 s on two threads. At the new scale the main run
with 12 bytes passed in 490 s (10.5 million states), so it was cut to 10.

The five-stream run was also made with fewer limits, once each and outside
``make model``, at a fifth stream of up to 10 bytes and ``NEAR_BYTES`` of 8.
None of them found an error. They were made with the earlier split, which
ended a beat at the end of its line, and have not been repeated:

======================================================  ==========  ======  =======
Run                                                     States      Time    Threads
======================================================  ==========  ======  =======
the first four streams free (up to 1 byte each)         8,540,323   477 s   4
``out_tready`` free                                     3,903,377   375 s   4
six streams, the first five of one literal each         723,439     103 s   2
the room rule without the line that leaves              592,548     67 s    2
======================================================  ==========  ======  =======

Near-buffer depth
-----------------

A read from SRAM comes at the read slot after the edge that issues its beat
(edge B), and edge B is a write slot. A word copied into its write register at
edge B-1 or before has been written by then, so the read meets a pending word
only when that word is copied at edge B or later. The runs below place the
least safe distance (distances in model bytes, eight bytes of the block):

====================  ================  ======================  ===============
Run                   ``NEAR_BYTES``    Nearest read from SRAM  Result
====================  ================  ======================  ===============
copy_pipeline         7                 8                       no error
copy_pipeline         6                 7                       pending read
copy_pipeline         5                 6                       pending read
copy_pipeline, 11 B   8                 9                       no error
copy_pipeline, 11 B   7                 8                       pending read
copy_depth            8                 9                       no error
copy_depth            7                 8                       pending read
====================  ================  ======================  ===============

The run marked 11 B is the main run with an 11-byte first stream, which is
the shortest that holds a crossing beat from SRAM at ``NEAR_BYTES`` of 8. It
reached all four covers (8,076,221 states, 400 s on four threads) and is too
slow for ``make model``. At 7 it fails in 20 s (case 28).

Inside a stream the groups alternate, so a word ``W`` is copied on the edge
after it completes. A word copied at edge B was then completed at edge B-1 by
an item issued at edge B-4. Since match beats now carry 16 bytes from any
lane, that item can be a match beat that starts at lane ``s`` of ``W`` and
completes it. A literal of 8 bytes, a match beat and another literal follow
at edges B-3 to B-1, so the beat of edge B holds bytes 48 to 63 after the
first byte of the beat of edge B-4. It ends in ``W+4``, which the room rule
allows because ``W`` retires at edge B, and reads ``W`` from up to ``63 + s``
bytes back. With the old split that beat lay at most two words after ``W``
and read it from less than 48 bytes back. The model byte has two lanes, which
stand for lanes 0 and 8 of the block, so the model finds this case at
``s`` = 8 with the read at 64 bytes (case 28). The main run, whose stream is
too short for that, finds shorter forms at 48 and 56 bytes (cases 25 and
26). At
``s`` = 15 the same sequence reads ``W`` from 78 bytes back, which the model
cannot show. The block therefore needs ``NEAR_BYTES`` of at least 78, so 80
in steps of 16, the specification's least value. A testbench build at 64
fails with a read from 67 bytes back.

At a stream boundary the bound of the old split still holds. A word waits
longer for its write register only behind earlier words of its group, which
begins at a stream boundary, and then the pending word is the first of its
stream. A beat that reaches the fourth word after it starts at offset 49 at
the earliest, and a distance is at most the match's offset, so such a read
comes from at most 63 bytes back in the block and from 64 in the model. The
five-stream run finds that case (case 27), now with a crossing beat in the
fifth stream. The room rule alone, without the distance rule of a match,
would allow a read from four words back at up to 79 bytes.

With a three-word staging register and the old split the same runs passed at
``NEAR_BYTES`` of 6 (48 bytes in the block) and failed at 5. That register
needs the line that leaves in the room rule, without which the sequencer
waits inside a stream. With two words the rate check fails (case 23). These
two were not repeated with the new split.

Decisions for the specification
-------------------------------

The models fix these rules of the pipeline:

- Match beats, from SRAM or the near buffer, are loaded into the beat register
  only on the edge before a read slot. A match token that arrives on the other
  edge waits one edge. Literal items are loaded on any edge, also right after
  a bank beat. The slot parity counts from the end of the core reset.
- Every item lands in the staging register three edges after it was loaded
  into the beat register. A literal passes the hold and land registers, a
  near beat registers its select in the read stage and a bank beat its
  corrected words in the banks. One item lands at an edge, in issue order.
- An item is issued only when its last staging line is at most three past the
  oldest line that the staging register will still hold after this edge. A
  line that is complete, fully sent (or being sent) and copied into the bank
  write registers on this edge counts as gone. The rule uses registers only.
- A line leaves the staging register on the edge at which its last bytes enter
  the output buffer and it is copied into the bank write registers, whichever
  comes later. The bank write registers hold it until the SRAM samples it in
  the first write slot after it was copied.
- A complete line is copied into its group's write register when that
  register is empty or is written on this edge, and otherwise waits. Waiting
  lines of one group go oldest first. Inside a stream the groups alternate, so
  the register is free in time unless lines of earlier streams still queue
  for it. The first line of a stream can share a group with the last line of
  the one before, and after a run of one-word streams it can wait behind
  several of them, one every two edges.
- The near-buffer select sees every byte that has landed in the staging
  register, as the register stood before the edge at which the beat lands.
  A copy shorter than its distance repeats the last ``distance`` bytes before
  the beat.
- A match is split into beats of 16 bytes from its first byte, and the last
  beat takes the rest. A beat may start at any lane and run into the next
  word. It lands in both words at one edge, and the room rule counts its
  last word. Every beat but the last therefore carries 16 bytes, so a match
  of ``L`` bytes takes ``ceil(L/16)`` read slots at any start offset.
- Copies up to ``NEAR_BYTES`` come from the near buffer. A beat that runs
  into the fourth word after a word still waiting for its write can read
  that word from up to 78 bytes back, so ``NEAR_BYTES`` must be at least 78
  (section Near-buffer depth). The model shows 64 at its scale.
- The output buffer is loaded with one beat per edge, from the oldest line
  with unsent bytes, when that line is complete or ends the stream, or when
  its oldest unsent byte landed two edges before. It is loaded only when it
  holds fewer than two beats before the edge, so ``out_tready`` drives no load
  logic. The staging register takes up the beats in flight, so ``hb_out``
  needs an output register and one skid entry.
- ``out_tlast`` goes on the beat that carries the last byte when the last
  token reached the staging register before that beat was loaded. Otherwise a
  beat with ``out_tkeep`` all zero and ``out_tlast`` set follows. Only one
  such empty beat is owed at a time, and an end of stream without bytes that
  is still in the beat, hold or land register counts as owed. So an end of
  stream without bytes waits in the token register while another is owed.
- With ``out_tready`` high the sequencer waits for a staging line only at a
  stream boundary, or while the oldest line waits for its write register
  after a run of one-word streams, and then for one edge at a time
  (``tok_ready`` falls for one cycle). The two-stream run shows no such wait.
- The latency bounds are 6 edges for a literal and 7 for a match. A literal
  lands at edge 4 and is loaded into the output register at edge 5 when it
  fills its word to the end or holds the stream's last byte, or at edge 6. A match that waits for its read
  slot and ends inside its word is loaded at edge 7, from the near buffer or
  from SRAM, so no stage can be added on either path.

Counterexamples and bench cases
-------------------------------

Byte offsets and lengths below are at the block's size (the model's times
eight from case 20 on, times four before). Cases 1 to 11 were found on the
earlier pipelines with a two-word staging register. Numbers 12 to 19 belong to
directed cases that the bench added from the design review. Every case runs
against the reference model, with the tokens offered back to back, on both
slot parities.

==  ==========================================  =====================================  ==========================================
#   Model finding                               Change                                 Bench case
==  ==========================================  =====================================  ==========================================
1   The plan's room rule compared the item's    The rule counts the line that leaves   Literal 8, literal 8, match (distance 1,
    line with the oldest line as registered,    on the same edge (third decision       length 12), literal 8, back to back with
    so a literal after a match beat waited      above). With four words the term       ``out_tready`` high, started on both slot
    one edge while the old line left.           changes no result of the model.        parities. ``tok_ready`` stays high when the
                                                                                       match token needs no slot wait, and falls
                                                                                       for at most one edge otherwise.
2   With a near buffer under two lines, a       ``NEAR_BYTES`` at least 32 in that     Literals 4, 8, 8, 8, then a match at
    copy at distance 28 read line 0 at edge     pipeline, now 64 (case 21).            distance 28, length 4; repeat with
    6, whose write came at edge 7.                                                     distances 32, 33, ``NEAR_BYTES`` and
                                                                                       ``NEAR_BYTES`` + 1 right after the source
                                                                                       line completes, at every start offset.
3   With writes in read slots (R9), a copy      Writes stay in write slots, at least   The ``hb_bank`` assertion, and copies at
    at distance 36 read line 0 in bank 0 on     two edges after completion.            distance ``NEAR_BYTES`` + 1 to + 16 issued
    the edge that wrote it.                                                            as soon as their source line completes.
4   Without the room stall, ``out_tready``      None: the plan's stall is needed.      ``out_tready`` low from the start of a
    low from the start let literals 8, 4, 8,                                           stream of 36 or more literal bytes, then
    8, 8 reach a third staging line.                                                   high. No byte is lost, ``tok_ready`` falls.
5   Without the two-edge rule (R4), a lone      None: the plan's partial beat is       A lone 1-byte literal, then nothing: its
    1-byte literal never left.                  needed.                                beat (``out_tkeep`` = 0x0001) is loaded 6
                                                                                       edges after the handshake.
6   Token link: a credit that counts only the   The credit counts beats in flight.     ``out_tready`` low for 16 edges in every
    output buffer overflowed it with            The buffer holds pipeline depth plus   cycle of a 3-beat match; no beat lost
    ``out_tready`` low for six edges.           two for full rate.                     or repeated.
7   With the decoder register, a literal        No literal on the edge after a bank    After ``NEAR_BYTES`` + 16 bytes, a match
    loaded on the edge after a bank beat        beat. Row C1 replaced that rule: all   from SRAM (distance ``NEAR_BYTES`` + 1 to
    landed before the match's bytes: literals   items land at edge 4, and the rate     65536, length 1 to 16) followed at once by
    8, 8, match (distance 4, length 12),        check fails when the rule is put       a literal of 1 to 8 bytes, on both slot
    literal 8, match from SRAM of 4 bytes,      back.                                  parities, with ``out_tready`` high and
    literal 4.                                                                         low. The literal's bytes follow the
                                                                                       match's, and with ``out_tready`` high the
                                                                                       literal is taken on the next cycle.
8   Literals 8, 4 and 8 with ``last``, then     None: the check allows one edge at     That sequence with ``out_tready`` high,
    a literal 4 of the next stream: the         a stream boundary. With four words     on both slot parities: each stream ends
    sequencer waited one edge for a staging     the two-stream run shows no wait.      with ``out_tlast``, and no byte of the
    line with ``out_tready`` high, since the                                           second comes before it.
    first stream's last line is partial.
9   Without the write-register wait, two        None: the wait is needed.              Streams of one literal 4 with ``last``
    one-word streams (literal 4 with                                                   each, on consecutive cycles, on both slot
    ``last``, twice, on consecutive cycles)                                            parities. The lost word belongs to an ended
    loaded the second word into group 0's                                              stream, so the ports do not show it: the
    register while the first was still                                                 bench asserts that no bank write register
    pending there.                                                                     is loaded while it holds an unwritten
                                                                                       word and the macro does not write it on
                                                                                       that edge.
10  Without the wait for an owed empty beat,    None: an end without bytes waits       Literal 4, match (distance 4, length 12),
    a stream ended by a token without bytes,    while an empty beat is owed.           literal 8, match (distance 16, length 8),
    followed at once by an empty stream,                                               a last token without bytes and at once
    owed two empty last beats with                                                     a second one, with ``out_tready`` low for
    ``out_tready`` low.                                                                8 cycles and then high: one ``out_tlast``
                                                                                       per stream, in order.
11  With a bound of 6 for a match from SRAM,    None: the bound of 7 is reached.       After 36 bytes of literals have all been
    a 4-byte match at offset 36 inside its                                             sent, a match from SRAM of 4 bytes at
    word, taken on the edge before a read                                              offset 36, taken on both slot parities:
    slot, had its first beat loaded at edge                                            latency 7 on one parity and 6 on the
    7.                                                                                 other. A lone literal of 8 bytes at a word
                                                                                       start has latency 6, and a near match of
                                                                                       8 bytes at offset 64, distance 8, after
                                                                                       64 bytes have left, has 7 on one parity.
20  With ``NEAR_BYTES`` of 32, two streams      None in the design: two streams        That sequence with distances 40 to 48 and
    are not safe: literals 8, 8, 8, match       alone need ``NEAR_BYTES`` of 48.       ``NEAR_BYTES`` + 1 at the design's
    (distance 24, length 16), literal 8,                                               ``NEAR_BYTES``, on both slot parities, in
    match (distance 40, length 16). Word 1 is                                          ``+test=copies``. No literal waits, a
    completed at edge 7, copied at edge 8                                              match waits one edge at most, and every
    and written at edge 10. The match reads                                            byte matches.
    it at edge 9.
21  With ``NEAR_BYTES`` of 56, four streams     ``NEAR_BYTES`` at least 64.            That sequence with ``out_tready`` high on
    of one 8-byte literal each, then eight                                             both slot parities, and again with a
    8-byte literals and a match (distance 64,                                          1-byte literal before a match at distance
    length 8), with ``out_tready`` high.                                               65, in ``+test=literals``. A token of the
    Word 0 of the fifth stream is completed                                            fifth stream waits one cycle at most, and
    at edge 9 but copied at edge 13, behind                                            its first 64 bytes are then read back from
    the words of the one-word streams, and                                             SRAM.
    written at edge 15. The match reads it
    at edge 14.
22  Four streams of one 8-byte literal each,    The check allows a wait while the      That sequence on both slot parities in
    then six 8-byte literals, a match           oldest line waits for a write          ``+test=literals``: ``tok_ready`` falls
    (distance 8, length 16) and a literal 8,    register that earlier streams hold,    for one cycle at most at a time, and every
    with ``out_tready`` high. The last          for one edge at a time.                byte and ``out_tlast`` arrives.
    literal waited one edge for a staging
    line inside the fifth stream, while its
    word 0 waited for its write register.
23  With a two-word staging register and        Four words, so that an item may be     That sequence with ``out_tready`` high on
    every item landing at edge 4, literals 8,   issued three lines past the oldest.    both slot parities, in ``+test=copies``.
    8, match (distance 8, length 16), literal                                          The last literal is taken one edge after
    8: the last literal waited one edge with                                           the match and no literal waits. The
    ``out_tready`` high.                                                               literal rate of ``+test=workload``.
24  With only the beat register's end           An end without bytes in the hold or    Literal 8, match (distance 8, length 8),
    counted as owed, literal 8, match           land register counts as owed.          literal 8, match (distance 16, length 24),
    (distance 8, length 8), literal 8, match                                           a last token without bytes and one to
    (distance 16, length 24), a last token                                             three cycles later a second one, on both
    without bytes and two cycles later a                                               slot parities, in ``+test=backpressure``.
    second one, ``out_tready`` low but on                                              ``out_tready`` is low from edge 1 except
    edge 9: the second end was issued while                                            for one edge from 7 to 11 (counted from
    the first was in the hold register, and                                            the first token). One ``out_tlast`` per
    two empty last beats were owed at once.                                            stream, in order.
25  With the new split and ``NEAR_BYTES`` of    None: a depth-setting case of the      That sequence on both slot parities in
    40, literals 8, 8, a match (distance 16,    main run.                              ``+test=backpressure``, with
    length 32) at edge 4, literal 8 at edge 7                                          ``out_tready`` low from edge 3 for 6, 12
    and a match (distance 48, length 16) at                                            or 40 edges. It runs at the design's
    offset 56, lane 8, at edge 8, with                                                 ``NEAR_BYTES``, and again after whole
    ``out_tready`` high for three edges and                                            words of literals with the last distance
    then low. The crossing beat read word 1                                            at ``NEAR_BYTES`` + 1 to + 16. Every byte
    while its write was pending.                                                       matches.
26  With ``NEAR_BYTES`` of 48, literal 8, a     None: a depth-setting case of the      As case 25, with ``out_tready`` low from
    match (distance 8, length 16) at lane 8, a  main run.                              the first token for 12 or 40 edges.
    match (distance 24, length 16) at lane 8,
    literals 8, 8, 8 and a match (distance 56,
    length 16) at offset 64, with
    ``out_tready`` low throughout. The last
    match read word 1 while its write was
    pending.
27  With ``NEAR_BYTES`` of 56, four streams of  ``NEAR_BYTES`` at least 64 at a        That sequence with ``out_tready`` high on
    one 8-byte literal each, then literals 8,   stream boundary, as before the new     both slot parities, in ``+test=literals``,
    8, a match (distance 8, length 16),         split.                                 and again with whole words of literals
    literal 8, a crossing match (distance 8,                                           before the last match at
    length 16) at offset 40, literal 8 and a                                           ``NEAR_BYTES`` + 1 to + 16. A token of the
    match (distance 64, length 8) at offset                                            fifth stream waits one cycle at most.
    64, with ``out_tready`` high. Word 0 of
    the fifth stream was still waiting behind
    the one-word streams.
28  With ``NEAR_BYTES`` of 56 and an 11-byte    ``NEAR_BYTES`` at least 78 in the      As case 26. In ``+test=copies``, literals
    stream, literal 8, match (distance 8,       block, where the same shape at lane    8 and 7, then matches of 16 from lanes 15,
    length 8), literal 8, match (distance 24,   15 reads from 78 bytes back. The       7 and 15 with a literal 8 after each of
    length 16) at lane 8, literal 8, match      specification's 80 holds it.           the first two, back to back with
    (distance 8, length 16), literal 8, match                                          ``out_tready`` high, the last at distance
    (distance 64, length 16) at offset 72,                                             78 and at ``NEAR_BYTES`` + 1 to + 16, on
    lane 8, with ``out_tready`` low. The                                               both slot parities. No literal waits and
    crossing beat ends in the fourth word                                              every byte matches.
    after word 1 and read it before its write.
29  With two-byte model literals (16 bytes in   None: the block takes at most 8        None for this sequence. Crossing literals
    the block) and ``NEAR_BYTES`` of 40,        literal bytes, so the model keeps      run in ``+test=copies``: literal 8 from
    literal 16, match (distance 16, length      literals of one model byte.            lanes 9 to 15 right after a crossing match
    16), literal 16, match (distance 48,                                               of 16 and before one, at five distances,
    length 8), with ``out_tready`` low: a                                              compared byte for byte.
    pending read with no item crossing a word.
30  With the room rule counting a match beat's  None: the room rule counts the beat's  That sequence on both slot parities in
    first line only and an 88-byte stream,      last word, as ``hb_copy_seq`` does.    ``+test=backpressure``, with
    literals 8, 8, 8, 8, a match (distance 24,                                         ``out_tready`` low from the first token
    length 24), literals 8, 8 and a match                                              until ``tok_ready`` falls, then high. The
    (distance 8, length 16) at offset 72, lane                                         last match starts at lanes 8 to 15 (the
    8, with ``out_tready`` low throughout. The                                         second match 24 to 31 bytes long), at
    crossing beat was issued into the fourth                                           distance 8 and at ``NEAR_BYTES`` + 1
    line and landed in a fifth.                                                        to + 16. No byte is lost and ``tok_ready``
                                                                                       falls before the last match is taken.
==  ==========================================  =====================================  ==========================================

Cases 1 and 7 changed the pipeline before row C1, and cases 21 and 23 set the
near-buffer depth and the staging size of row C1. Cases 25 to 28 were found
with the split into 16-byte beats, and case 28 sets the depth that it needs.
Case 30 is the room rule's check on the crossing beat, seen to fail on an
edited model.
Case 29 is why the model's literals stay one model byte long. Case 22 changed a check of
the model, since that wait is a cost of one-word streams. Cases 2 to 6, 9 to
11, 20 and 24 are the model's checks seen to fail on an edited model, and
confirm rules that the RTL already has.

In cases 7 and 11 the model's SRAM distances stand for distances above
``NEAR_BYTES`` in the block, and the history before the match must be at
least that long. Case 21 is the only one that reads from SRAM at 64 bytes, so
it is run at the least ``NEAR_BYTES`` as well as at the design's.

Checks seen to fail
-------------------

``make model-mutants`` edits one constant or line of a model and expects the
verifier to report the named error:

=============  ============================================  =======================================  =====
Model          Edit                                          Reported                                 Time
=============  ============================================  =======================================  =====
token_link     credit ignores beats in flight                beat arrives at a full output buffer     0 s
copy_pipeline  writes in even slots                          read and write in one bank on one edge   6 s
copy_pipeline  ``NEAR_BYTES`` of 6 (case 26)                 read of a word whose write is pending    3 s
copy_depth     ``NEAR_BYTES`` of 7 (case 27)                 read of a word whose write is pending    17 s
copy_pipeline  room rule counts a match beat's first line,   staging register has no room             151 s
               11-byte stream (case 30)
copy_pipeline  crossing beat lands its first line only       bytes out of order, or an early tlast    1 s
copy_pipeline  beat ends at the end of its line              match beat before the last carries less  0 s
                                                             than a line
copy_pipeline  crossing beat from SRAM required              cover not hit                            207 s
copy_pipeline  two staging lines (case 23)                   sequencer waits without back-pressure    0 s
copy_pipeline  no room stall                                 staging register has no room             153 s
copy_pipeline  no partial beat                               byte waits more than two edges           0 s
copy_pipeline  no literal on the edge after a bank beat      sequencer idles on a token               34 s
copy_pipeline  line copied into a full write register        bank write register still holds a word   0 s
copy_pipeline  end without bytes does not wait               two empty last beats owed at once        26 s
copy_pipeline  end in the hold or land register not counted  two empty last beats owed at once        29 s
copy_pipeline  latency bound of 5 for a literal              first beat later than its latency bound  0 s
copy_pipeline  latency bound of 6 for a near match           first beat later than its latency bound  69 s
copy_pipeline  latency bound of 6 for a match from SRAM      first beat later than its latency bound  193 s
=============  ============================================  =======================================  =====

The whole target took about 16 min. The times vary from run to run with the
order in which the threads search, and the crossing beat that lands in one
line is reported as either of two errors for that reason.

The room rule's second line for a match beat matters only when the staging
register is full behind a stalled output, and in the 10-byte main run and
the five-stream run it never is (both pass unchanged with the term removed).
Its edited model therefore runs with an 11-byte first stream, where it fails
on a crossing beat that would land in a fifth line. The room rule still
counts the oldest line as leaving when it goes on this edge, as the RTL's
retire does, but with four lines we could not show that the term matters.
Without it both runs pass (the five-stream run at a fifth stream of 10
bytes), so it has no edited model. With three lines it is needed.

What the models leave out
-------------------------

- SECDED, poison, error injection and protocol errors (the decoder test and
  the bench cover them)
- the 64 KB wrap and distance 65536: the stream is shorter than the window
- more than two streams in the main run, and the core reset. The five-stream
  run has ``out_tready`` high, one literal in each of its first four streams
  and matches of one line at most. The runs with those limits lifted were made
  once, with a shorter fifth stream
- a literal that crosses a word: a literal of one byte never crosses a line of
  two, and a literal of two would stand for 16 bytes (case 29). The room rule
  and the landing of such a literal are checked by the bench alone (8-byte
  literals at start offsets 9 to 15). Crossing match beats, which land and
  count for room in the same way, are in both copy runs
- start lanes other than 0 and 8: a model byte stands for eight bytes of the
  block, so a beat from lane 9 to 15 is not modeled. The depth that such a
  beat needs (78 bytes) comes from the case of section Near-buffer depth
- a crossing match beat from SRAM in the main run, whose stream is too short
  for one. The five-stream run has them, with ``out_tready`` high
- a second stream longer than one line in the main run, so no SRAM read in the
  second stream there
- the near buffer's ring of words and its select, for which the model checks
  only that the buffer holds the last ``NEAR_BYTES`` bytes
- the skid of ``hb_tok_in``: the copy model has a token register alone, and
  the token link model covers the skid
- the token-link model's datapath is a fixed pipeline, so its buffer depth
  applies to a design without the staging register's room rule
