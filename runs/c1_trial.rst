Trial fix for mixed literal and copy traffic
============================================

Row C1 of the design review table showed that literals alternating with
matches read from SRAM run at half rate: a literal may not follow a bank beat
at the next edge, so it takes the edge that the next match beat could have
used. We tried the fix that the review proposed on a copy of the RTL and the
testbench, and kept the design of record unchanged for this layout pass.

What was tried
--------------

Every item lands in the staging register three edges after the beat
register, so no kind waits for another. That alone dropped back-to-back
literals to 4.02 bytes per cycle, because the room rule is checked at issue
and became two edges too cautious. The staging register therefore grew from
two to four words, with the rule "at most three words past the oldest".
The change to the RTL is kept in ``c1_trial.patch`` beside this record.

Results
-------

All eleven runs of the testbench passed on the trial, in Verilator, at
``NEAR_BYTES`` = 192. The alternating rates come from a directed run that
was added to the trial's copy of the bench only.

====================================================  ===========  =========
Figure                                                Of record    Trial
====================================================  ===========  =========
latency, literal / near copy / copy from SRAM         4 / 6 / 7    6 / 7 / 7
8-byte literals back to back, worst start offset      7.94         8.00
copies of 4096 bytes and more                         7.97         7.97
8-byte literal + 8-byte match, distance 1000          4.02         8.00
2-byte literal + 4-byte match, distance 300           1.42         2.67
cells after synthesis                                 22,103       25,163
near-buffer mux tree to staging, slack (synthesis)    +75.7 ps     +40.7 ps
====================================================  ===========  =========

Why it is not taken yet
-----------------------

- The near copy reaches the 7-cycle bound, so no margin is left on any kind.
- The copy-pipeline model still describes the two-word staging register. The
  new issue rule and the four-word register have not been model-checked, and
  the minimum near-buffer depth rises from 32 to about 80 bytes by hand count.
- The staging register was largely rewritten. Mutants, coverage, equivalence
  and layout were not run on it.

Later, the trial patch was applied to the bench of record, which since holds
each token kind to its worst case (literal 4, near copy 6, copy from SRAM 7).
Nine runs passed; ``+test=literals`` and ``+test=latency`` failed only on
those bounds (a lone literal at 6 cycles), as expected from the table above.
Taking the trial means restating the bounds in the specification.

C1 stays open in the review table until the trial is model-checked and taken
through the flow.

Outcome
-------

The trial was taken into the RTL after the copy-pipeline model had been
brought to it and the change had been reviewed (rows C2 to C11 of the
design review table). The review found that a match crossing a word
boundary still took two read slots, so the design of record also lets a
match beat carry 16 bytes from any lane. The sign-off runs on the new
netlist have a run record of their own, and the patch beside this record is
kept as the trial's own state.
