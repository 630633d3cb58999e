Protocol and pipeline models
============================

The ordering rules of Mataro-HB are checked with two Murphi models. First versions
of both were written before the RTL of ``hb_copy_seq`` and ``hb_stage``,
which followed their slots and room rule. The models were finished and first
run while that RTL was being written, and the copy model was then brought up
to the pipeline as built, which registers the corrected word in the bank. The
copy model now follows the pipeline of review row C1 (Mataro-HB design
review), in which every item lands in the staging register three edges after
the beat register and the staging register holds four words.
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
reports an error, or when one runs past the limit. ``make model-mutants`` runs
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
``NEAR_BYTES``             5                      8                      64 to 192
output buffer              2 beats                2 beats                register and one skid
streams per run            2                      5                      unbounded
stream lengths             up to 10, then up to   1, 1, 1, 1, then up    unbounded
                           2, 10 in all           to 12
tokens of the streams      any                    one literal each in    any
                                                  the first four
``out_tready``             any                    high                   any
=========================  =====================  =====================  ======================

The main run (``copy_pipeline``) holds every check of the model. Its
``NEAR_BYTES`` of 5 is the least at which two streams never read a pending
word (section Near-buffer depth), so reads from SRAM come as close as they
can, at every distance from 6 to 9. The five-stream run (``copy_depth``)
starts with four streams of one literal each. Their words all use the write
register of banks 0 and 1, one an edge, so the first word of the fifth stream
waits longest for its write. That run sets the least ``NEAR_BYTES``.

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
token_link         110,339     540,170      4 s     no error found
copy_pipeline      3,630,472   26,547,516   165 s   no error found
copy_depth         1,408,386   6,401,873    99 s    no error found
=================  ==========  ===========  ======  ==============

The whole target took 4 min 45 s with the compiles. The copy model used to
run at twice this scale (a line of four bytes) with a two-word staging
register. At that scale a run of 12 bytes holds three lines, which never fill
four, and a run long enough to read from SRAM past the near buffer (14 bytes)
had not finished after 400 s on two threads. At the new scale the main run
with 12 bytes passed in 490 s (10.5 million states), so it was cut to 10.

The five-stream run was also made with fewer limits, once each and outside
``make model``, at a fifth stream of up to 10 bytes and ``NEAR_BYTES`` of 8.
None of them found an error:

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
least safe distance:

=================  ================  =======================  ===============
Run                ``NEAR_BYTES``    Nearest read from SRAM   Result
=================  ================  =======================  ===============
copy_pipeline      5                 6 (3 lines)              no error
copy_pipeline      4                 5                        pending read
copy_depth         8                 9 (4 lines and a byte)   no error
copy_depth         7                 8                        pending read
=================  ================  =======================  ===============

Inside a stream the groups alternate, so a word is copied on the edge after
it completes. A word copied at edge B was then completed at edge B-1 by an
item issued at edge B-4. The items of edges B-3 to B-1 (two literals and a
match beat) carry the stream less than two words further, so the beat of edge
B lies at most two words after the pending word and reads it only from less
than 48 bytes back. Two streams alone behave the same, which the main run
shows.

A word waits longer for its write register only behind earlier words of its
group, and that begins at a stream boundary. The room rule lets the beat of
edge B reach the fourth word after the pending word only when every word
before the pending one has left by edge B-1, and the word that held the
register at edge B-1 is the one just before it. That word is the last of the
stream before, so the pending word is the first of its stream. The fourth word
after it is held back until edge B, so a match read at edge B starts at offset
64 at the earliest and, since a distance is at most the match's offset, reads
at most 64 bytes back. The five-stream run finds that case (case 21), with
four one-word streams keeping the register busy. Every distance from 65 is
therefore safe, and ``NEAR_BYTES`` must be at least 64, four words, which is
the low end of the accepted range. The room rule alone, without the distance
rule of a match, would allow a read from four words back at up to 79 bytes.

With a three-word staging register the same runs pass at ``NEAR_BYTES`` of 6
(48 bytes in the block) and fail at 5, and the main run passes too. It then
needs the line that leaves in the room rule, without which the sequencer
waits inside a stream. With two words the rate check fails (case 23).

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
- Copies up to ``NEAR_BYTES`` come from the near buffer. A read from SRAM at
  64 bytes can meet a word whose write is still pending, and reads from 65
  bytes on never do, so ``NEAR_BYTES`` must be at least 64 (section
  Near-buffer depth).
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
  fills its word to the end, or at edge 6. A match that waits for its read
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
20  With ``NEAR_BYTES`` of 32, two streams      None in the design: two streams        That sequence with distances 40 to 48 at
    are not safe: literals 8, 8, 8, match       alone need ``NEAR_BYTES`` of 48.       ``NEAR_BYTES`` = 64, on both slot
    (distance 24, length 16), literal 8,                                               parities. Word 1 is read from the near
    match (distance 40, length 16). Word 1 is                                          buffer and every byte matches.
    completed at edge 7, copied at edge 8
    and written at edge 10. The match reads
    it at edge 9.
21  With ``NEAR_BYTES`` of 56, four streams     ``NEAR_BYTES`` at least 64.            That sequence with ``out_tready`` high at
    of one 8-byte literal each, then eight                                             ``NEAR_BYTES`` = 64, on both slot parities,
    8-byte literals and a match (distance 64,                                          and again with a 1-byte literal before a
    length 8), with ``out_tready`` high.                                               match at distance 65 (SRAM). A build
    Word 0 of the fifth stream is completed                                            below 64 returns the fourth stream's
    at edge 9 but copied at edge 13, behind                                            literal in place of the fifth stream's
    the words of the one-word streams, and                                             first 8 bytes.
    written at edge 15. The match reads it
    at edge 14.
22  Four streams of one 8-byte literal each,    The check allows a wait while the      That sequence on both slot parities:
    then six 8-byte literals, a match           oldest line waits for a write          ``tok_ready`` falls for one cycle at most
    (distance 8, length 16) and a literal 8,    register that earlier streams hold,    at a time, and every byte and
    with ``out_tready`` high. The last          for one edge at a time.                ``out_tlast`` arrives.
    literal waited one edge for a staging
    line inside the fifth stream, while its
    word 0 waited for its write register.
23  With a two-word staging register and        Four words, so that an item may be     The literal rate of ``+test=workload``.
    every item landing at edge 4, literals 8,   issued three lines past the oldest.
    8, match (distance 8, length 16), literal
    8: the last literal waited one edge with
    ``out_tready`` high.
24  With only the beat register's end           An end without bytes in the hold or    Literal 8, match (distance 8, length 8),
    counted as owed, literal 8, match           land register counts as owed.          literal 8, match (distance 16, length
    (distance 8, length 8), literal 8, match                                           24), a last token without bytes and two
    (distance 16, length 24), a last token                                             cycles later a second one, with
    without bytes and two cycles later a                                               ``out_tready`` low except for one cycle
    second one, ``out_tready`` low but on                                              at edge 9 (counted from the first token).
    edge 9: the second end was issued while                                            One ``out_tlast`` per stream, in order.
    the first was in the hold register, and
    two empty last beats were owed at once.
==  ==========================================  =====================================  ==========================================

Cases 1 and 7 changed the pipeline before row C1, and cases 21 and 23 set the
near-buffer depth and the staging size of row C1. Case 22 changed a check of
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
copy_pipeline  writes in even slots                          read and write in one bank on one edge   1 s
copy_pipeline  ``NEAR_BYTES`` of 4 (case 20)                 read of a word whose write is pending    1 s
copy_depth     ``NEAR_BYTES`` of 7 (case 21)                 read of a word whose write is pending    26 s
copy_pipeline  two staging lines (case 23)                   sequencer waits without back-pressure    1 s
copy_pipeline  no room stall                                 staging register has no room             59 s
copy_pipeline  no partial beat                               byte waits more than two edges           0 s
copy_pipeline  no literal on the edge after a bank beat      sequencer idles on a token               1 s
copy_pipeline  line copied into a full write register        bank write register still holds a word   0 s
copy_pipeline  end without bytes does not wait               two empty last beats owed at once        7 s
copy_pipeline  end in the hold or land register not counted  two empty last beats owed at once        21 s
copy_pipeline  latency bound of 5 for a literal              first beat later than its latency bound  0 s
copy_pipeline  latency bound of 6 for a near match           first beat later than its latency bound  7 s
copy_pipeline  latency bound of 6 for a match from SRAM      first beat later than its latency bound  26 s
=============  ============================================  =======================================  =====

The whole target took 3 min 54 s. The times vary from run to run with the
order in which the threads search.

The room rule still counts the oldest line as leaving when it goes on this
edge, as the RTL's retire does, but with four lines we could not show that the
term matters. Without it both runs pass (the five-stream run at a fifth stream
of 10 bytes), so it has no edited model. With three lines it is needed.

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
  two. The room rule and the landing of such a literal are checked by the
  bench alone (8-byte literals at start offsets 9 to 15)
- a second stream longer than one line in the main run, so no SRAM read in the
  second stream there
- the near buffer's ring of words and its select, for which the model checks
  only that the buffer holds the last ``NEAR_BYTES`` bytes
- the skid of ``hb_tok_in``: the copy model has a token register alone, and
  the token link model covers the skid
- the token-link model's datapath is a fixed pipeline, so its buffer depth
  applies to a design without the staging register's room rule
