Bench additions after Release 1.2
=================================

Three gaps of the Release 1.2 bench were listed in the design review
(section Listed misses). We closed them with additions to the bench alone,
on the same RTL and layouts, in commit 284c69d. No existing check changed.

- ``+test=injection`` took its first register write after an arm at the
  second control edge that the slave allows (8 core edges). The new rounds
  offer the arm and the write back to back, with ``csr_bready`` high, so
  the slave takes the write 6 core edges after the arm, together with a read
  of ARM. A write can be taken only at a control edge, so that edge was the
  only one missing.
- No test put a control reset between the load of the injected word into
  its bank write register and the SRAM write. The new rounds place the
  reset (8 control cycles, the minimum) so that the cleared registers reach
  the core before, at and after the load and the store. Each round copies
  the injected word back and accepts the word with its masks or the clean
  word where the specification leaves the order free, and only the one it
  states elsewhere.
- ``+test=errors`` injected one random bit in each bank, so a second draw
  of mutants (``--seed 2``) left mutant 23 (data bit 6 of bank 3's decoder
  stuck at 0) alive. The errors run now injects each of the 32 data and 7
  check bits alone into a word of every bank and copies each word back.

While writing the reset rounds we found the specification's row for a
control reset alone while busy unclear for a reset whose cleared registers
reach the core at the very edge that loads the word. The block counts that
word as loaded and stores it clean, as every edge acts on the values before
it, and the row now says so (commit f61cb62).

Counts
------

From the runs' own summary lines:

::

   check injection guard at the earliest write: load to SRAM write 1: armed 9, loaded 0, at the write 3, after it 6
   check injection guard at the earliest write: load to SRAM write 2: armed 9, loaded 3, at the write 3, after it 3
   check control reset while loaded: load to SRAM write 1: registers cleared before the load 10, loaded 2, at the write 2, after 8
   check control reset while loaded: load to SRAM write 2: registers cleared before the load 10, loaded 4, at the write 2, after 6
   check control reset while loaded: word stored with its masks after 0 of 6 resets while loaded, 4 of 4 at the write
   check every bit in every bank: 312 injections, 312 corrected

At distance 1 the word is stored at the edge after its load, so no control
edge falls between them. Where the order is free, the block stored the
word clean after every reset between load and store, and with its masks
after every reset at the store, because the masks are applied at the SRAM
write from the live registers. Each run fails if a distance never meets
its window. The two runs took 0.23 and 0.48 s in Verilator, against 0.09
and 0.39 s before, and all twelve runs about 2 s.

Seen to fail
------------

Each new check was run against a scratch copy of the RTL with one change,
where the bench of Release 1.2 passed all its runs:

================================================  ===================================================
Change                                            First failure
================================================  ===================================================
a mask write taken three control cycles after     ``injection guard at the earliest write: variant 0
the arm takes effect                              gap 3 bank 3: register 034 reads 00000006 after a
                                                  write of 00000006 at edge 100449, SRAM write at
                                                  100450, expected 00000002``
a control reset drops the SRAM write of a word    the scoreboard's data mismatch, then ``control
loaded into its bank write register               reset while loaded: ... copy of the injected word
                                                  failed (load 86800, SRAM write 86802, registers
                                                  cleared at 86801)``
data bit 6 of bank 3's decoder stuck at 0         ``every bit: bank 3 data bit 6 (word 1267):
(mutant 23 of the second draw)                    CORR_COUNT went from 164 to 164 on its copy,
                                                  expected one more``
================================================  ===================================================

Sign-off
--------

``signoff run`` on both configurations on commit 284c69d's build, whose
layouts are those of Release 1.2 (final DEF checksums 1e6c8d54...
and eec89352...):

::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

``bench`` 15 of 15, ``gatesim`` 24 of 24 (every run on both netlists from
random starts and all ones), ``record`` 19 of 19 in both. Coverage stays
at 100% of lines and 98.7% of branches (the three saturation branches of
the error counters), and the default draw of mutants at 30 of 30 and 19 of
20 in control, with mutant 99 still counted as a survivor.

Other draws of mutants, ``signoff run signoff/mataro_hb.toml --only
bench,mutants --seed N``, on the same commit:

====  ====================  ====================  ====================================
Draw  All                   Control               Survivors
====  ====================  ====================  ====================================
2     30 of 30              20 of 20              none; mutant 23 caught by
                                                  ``+test=errors``
3     25 of 30, under the   19 of 20              9 (bank 7's check-bit compare), 21,
      85% bar                                     24, 25, 27 (staging register), 107
                                                  (reset value of the arm edge
                                                  detector)
====  ====================  ====================  ====================================

The third draw failed the bar, so we went on with its survivors.

Third draw
----------

Four of the six survivors change an output that the bench did not reach,
and the bench now catches them (commits 0d9a8f3, 3e40d7e, 3f98718):

- Mutant 9 falsely matches one syndrome of weight 2 at a check-bit compare
  of bank 7's decoder. A compare input stuck at its column's own value
  matches exactly one more syndrome, the column with one bit flipped, and
  every such syndrome has weight 2 or 4. ``+test=errors`` now injects one
  double error for each of those 56 syndromes in every bank (448 in all)
  and expects each to be uncorrectable.
- Mutant 25 marks a stream's full word final, where the last token has no
  bytes and the word has already been sent, so ``tlast`` never comes. The
  copies run now ends a stream so, behind one to three one-word streams
  that hold group 0's bank write register.
- Mutant 27 sends a literal one edge early where it lands on the edge that
  sends the partial beat before it in its word. The copies run now times
  such literals in every staging slot and on both edge parities.
- Mutant 107 takes an arm whose request is still high at the first core
  edge after a core reset. The resets run now takes an arm at each control
  edge from 4 before to 4 after the end of a core reset of minimum length.
  The specification did not say what an arm at edge 1 does; it now states
  that such an arm is dropped, as the core's registers leave the reset at
  edge 2 (commit d4f3b58), and the bench holds the block to it (b71bcc6).

The other two change no output, and ``make mutant-proofs`` proves so
(commit 4ff075b): mutant 21 writes lane 10 of a literal's second word,
which no literal reaches, and mutant 24 inverts a final flag that its
select reads only where no flag counts. The design review's table of
mutants gives the proofs and the failing set-ups paired with them. The
sign-off command's own proof does not decide either, so it still counts
them as survivors.

``signoff run`` on both configurations on commit b71bcc6's build, on the
same layouts:

::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

``bench`` 15 of 15, ``gatesim`` 24 of 24, ``record`` 19 of 19, coverage and
the default draw as above. The draws on the same commit:

====  ====================  ====================  ====================================
Draw  All                   Control               Survivors
====  ====================  ====================  ====================================
2     30 of 30              20 of 20              none
3     28 of 30              20 of 20              21 and 24, proved equivalent by
                                                  ``make mutant-proofs``
====  ====================  ====================  ====================================

The new runs added about 0.6 s to the twelve runs in Verilator (2.5 s in
all); the errors run now takes 0.42 s and the copies run 0.21 s.

Fourth and fifth draws
----------------------

The fourth and fifth draws passed their bars on commit b71bcc6, with 29 of
30 and 18 of 20, and 26 of 30 and 19 of 20, and left eight survivors. Five
change an output that the bench did not reach, and the bench now catches
them (commits 83a60f5, ff24b48, 9ff6789):

- Mutant 92 of the fourth draw stops the send choice at the oldest word
  when that word has been sent but still waits for its bank write
  register, so the next word's beat goes out an edge late. The latency run
  now fills a word at landing behind one to four one-word streams and
  holds its load to the edge after landing.
- Mutant 110 of the fourth draw holds bit 9 of PROTO_COUNT at 0. The errors
  run now drives PROTO_COUNT through every bit to 0xFFFF and past it,
  reading it after 2^k - 1 and 2^k errors, and also drives UNCORR_COUNT
  (long copies of poisoned words) and CORR_COUNT (2-byte copies over two
  neighbouring words with one flipped bit each) to 0xFFFF and holds them.
  Coverage now reaches all 236 branches, the counters' saturation
  included.
- Mutant 6 of the fifth draw keeps ``irq`` high one control edge longer in
  a control reset. The specification did not say when ``irq`` falls; it
  now states that it is low from the second control edge after the
  reset is sampled, and stays low until the edge after the registers
  leave it (commit 0c8bc05). The resets run checks it at every control
  reset.
- Mutant 13 of the fifth draw lets the control clock run free of
  ``ctl_phase``. The host run now moves the phase by holding ``ctl_phase``
  low for an extra core cycle and back, which the specification now
  allows in words (commit ac28c21), and checks that the control outputs
  change only where ``ctl_clk`` rises.
- Mutant 96 of the fifth draw takes a read while a read response waits.
  The host run now holds ``csr_rready`` low for one to three cycles with
  ``csr_arvalid`` high, and checks the edge that takes the second read and
  both responses.

The other three (13 of the fourth draw, 2 and 4 of the fifth) take a
register's reset away where the register's input is itself reset, so a
core reset of the specification's minimum length hides them. The proofs
of commits fd3e802 and f5e7987 show so, each with a failing set-up on a
one-cycle reset or a visible mutation; the design review's table of
mutants gives them and the one assumption that the bank proofs rest on.
The sign-off command's own proof does not decide these three.

``make mutant-proofs`` ended with every one of its 20 tasks as expected.
``signoff run`` on both configurations on commit 99b1ec3's build, on the
same layouts:

::

   SIGNOFF PASS mataro_hb: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

``bench`` 15 of 15, ``gatesim`` 24 of 24, ``record`` 19 of 19, coverage
100% of lines (646) and of branches (236), and the default draw 30 of 30
and 19 of 20, with mutant 99 as before. The draws on the same commit:

====  ========  ========  ==========================================
Draw  All       Control   Survivors
====  ========  ========  ==========================================
3     28 of 30  20 of 20  21 and 24, proved to change no output
4     29 of 30  20 of 20  13, proved under the minimum reset
5     28 of 30  20 of 20  2 and 4, proved under the minimum reset
====  ========  ========  ==========================================

The twelve runs now take about 3.3 s in Verilator, the errors run 1.0 s
of it. The simulator runs them all too (``make sim``, all 12 pass). Each
sign-off run took about 20 minutes, two side by side with three draws
beside them, against about 15 before.
