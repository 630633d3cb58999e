Chip-level timing of the released views
=======================================

Release 1.0 left the new timing views untimed at the chip level. This record
first gives the check on the Release 1.0 views and then on those of Release
1.1. It places each revision in a small chip netlist as the chip takes it, a black
box from the abstract and the Liberty view of one corner, and times every
port at SS and FF. The views are the committed ones in ``release/base`` and
``release/strip``.

Chip model
----------

``make check-chip-timing`` writes the netlist from the abstract's pins and
runs one timing session per revision and corner, with that corner's view and
buffers alone:

- Every input of the block is driven by its own BUFx2_ASAP7_75t_R, and
  ``clk`` by a BUFx4_ASAP7_75t_R, from a chip port. Every output drives a chip
  port loaded with 4 fF, or 8 fF on ``out_*``. The nets have no wire.
- The neighbours are port delays, not registers. The locked budgets are
  their share of the cycle (400 ps on the token link, 445 ps on the output
  stream, 890 ps on AXI4-Lite and ``irq``, with a minimum of 0 ps), and a
  chip register with one buffer would use a small part of it.
- The budgets count from the block's register clock. The port delays refer
  to virtual clocks whose latency is the clock arrival at the block's
  ``clk`` pin plus the view's latest insertion delay on the rising edge,
  which is what a clock tree builder balances the chip's registers to.
- Uncertainty is 27 ps for setup and 8 ps for hold. Paths to and from the
  AXI4-Lite host carry 53 ps for setup, the control clock's, since the view
  presents that clock as ``clk``.
- The chip's 5% derates apply to the view's delay arcs. The setup and hold
  arcs carry the block's own.
- The block's chip constraints are read as shipped. The check requires their
  two-cycle paths on ``csr_*`` and ``irq`` to be captured two cycles after
  launch for setup and on the launching edge for hold, and every other port
  one cycle after launch.
- Functional mode holds ``scan_en`` low. ``scan_out`` is timed on the token
  link's 400 ps, which is tighter than the shift budget and gives the same
  hold check. The resets are launched on the register clock with no budget
  outside.

The check fails on a negative slack, on a port whose arc in the view has no
timed path at the chip level, on a port that lacks an arc its class needs, on
a path captured on the wrong edge, and when a view is missing or a session
or its table can't be read.

The insertion delay that the port delays refer to was compared with the
block's own reference, the mean clock arrival at its registers, read in a
separate session on each final layout with the functional constraints and
the extracted parasitics. Those layouts give the views' minimum period
(837.25 ps for the base at SS).

==============  ==============  ================  ===============  ==========
Revision        Arrival at      Insertion of the  Block's own      Difference
and corner      ``clk`` (ps)    view (ps)         mean (ps)        (ps)
==============  ==============  ================  ===============  ==========
base, SS        37.00           227.70            222.85           +4.85
base, FF        19.43           135.81            131.89           +3.92
strip, SS       42.62           218.53            219.32           -0.79
strip, FF       21.82           128.07            127.15           +0.92
==============  ==============  ================  ===============  ==========

The chip's reference therefore lies within 5 ps of the block's. A later
reference costs the inputs setup and the outputs hold by the same amount.

What the views contain
----------------------

Every input of the token link, the output stream and AXI4-Lite has a setup
and a hold arc to ``clk``, and every output a clock-to-output arc from it,
with these exceptions, all of them expected:

- ``rst_n`` and ``ctl_rst_n`` have a setup arc only (-88.8 ps at SS and
  zero slew on the base). It is the block's one-cycle bound on the wire to
  the synchronizer. The block's functional constraints cut the hold check,
  because the synchronizer takes any arrival, so the missing hold arc is no
  miss.
- ``scan_in`` and ``scan_en`` have no arc. Functional mode cuts ``scan_in``
  and holds ``scan_en`` low, and the views are written in functional mode
  only. The check reports them as not timed rather than failing, since the
  cut is the block's own constraint. Their timing belongs to scan shift, for
  which no view exists.
- ``scan_out`` has clock-to-output arcs, although the functional constraints
  cut it too. They are timed.
- ``tok_data[102]``, ``tok_data[103]``, ``csr_bresp`` and ``csr_rresp`` have
  no arc. No logic stands behind them (reserved bits and the tied OKAY
  response).

Results
-------

Both revisions pass at both corners (``chip timing PASS (base, strip at
ss, ff)``). The table gives the worst slack of each port class. For the
clock the two columns give the minimum period and the pulse width checks of
the view, and the resets have no hold check.

==============  ======  ======  ======  ======  ======  ======  ======  ======
Class           Base SS         Base FF         Rev. SS         Rev. FF
--------------  --------------  --------------  --------------  --------------
slack (ps)      setup   hold    setup   hold    setup   hold    setup   hold
==============  ======  ======  ======  ======  ======  ======  ======  ======
clock           51.65   349.62  314.49  392.25  58.65   354.88  309.77  392.64
tokens in       154.94  90.90   294.64  40.89   180.99  86.17   305.21  40.93
token ready     157.53  53.27   301.19  24.76   189.13  63.24   301.24  29.55
stream out      260.05  49.15   337.21  22.19   272.42  45.18   342.28  20.39
stream ready    112.24  101.70  247.43  47.71   126.14  94.43   253.57  43.29
control in      256.33  78.85   536.98  41.27   241.52  77.80   526.71  37.67
control out     405.35  48.48   603.36  18.62   489.01  50.22   645.54  20.40
resets          675.45          761.17          666.84          763.77
scan            266.99  49.71   359.87  19.67   241.85  55.79   339.00  24.18
==============  ======  ======  ======  ======  ======  ======  ======  ======

Tokens in are ``tok_valid``, ``tok_data`` and ``ctl_phase``, control in and
out are the ``csr_`` inputs and outputs with ``irq``, and the scan figures
are those of ``scan_out``. The tightest hold is on the ``csr_`` read data at
FF (18.6 ps, base), whose early clock-to-output arc the chip derates by 5%.

We damaged a copy of the base's SS view by removing the setup and hold
arcs of ``tok_data[17]``, and the check failed on it::

   FAIL base ss tokens in: tok_data[17] has no setup or hold arc in the view
   chip timing FAIL: 1 failure (base at ss, ff)

It also failed on views whose chip constraints were emptied (control setup
captured one cycle after launch, -632.57 ps at SS), with a false path through
``out_tlast`` (no path at the chip level), on a Liberty file with a syntax
error (session ended with 1) and on a missing folder. The damaged SS view is
kept as the fault ``dropped_token_arc`` of the base's sign-off configuration.

Open points
-----------

- No shift-mode view is released, so the chip can't time ``scan_in`` (hold
  against a minimum input delay of 0 ps) or the settling of ``scan_en``
  against the block.
- The chip constraints give the control paths two cycles of ``clk`` but
  leave the uncertainty to the chip. A chip that applies the core clock's
  27 ps there is 26 ps optimistic on setup against the block's budget.
- The views carry the early clock-to-output delays in a timing group of
  their own, marked with ``sdf_cond : "1'b1"``. OpenSTA takes the smaller
  of the two groups for hold. A chip timer that selects arcs by condition
  could drop that group and time hold on the late delays, which is
  optimistic.
- On the Release 1.0 views the revision's ``clk`` pin loaded its driver
  with 8.51 fF at SS against the base's 5.42 fF, so the BUFx4 gave it a
  40 ps edge instead of 30 ps. On the Release 1.1 views it is 5.77 fF
  against 5.14 fF. Both abstracts declare ``clk`` with ``USE SIGNAL``.

The TT views, shift mode and chip wiring were not timed.

Release 1.1 views
-----------------

``make check-chip-timing`` on the views of Release 1.1 (``release/`` of the
release commit, equal to the built ones), same model. Both revisions pass at
both corners. The register clock through ``clk`` lies at 261.47 and
152.89 ps (base, SS and FF) and 254.43 and 146.72 ps (revision).

==============  ======  ======  ======  ======  ======  ======  ======  ======
Class           Base SS         Base FF         Rev. SS         Rev. FF
--------------  --------------  --------------  --------------  --------------
slack (ps)      setup   hold    setup   hold    setup   hold    setup   hold
==============  ======  ======  ======  ======  ======  ======  ======  ======
clock           49.83   346.37  309.27  393.09  47.93   349.94  292.00  393.71
tokens in       171.78  82.11   305.05  37.70   169.46  86.13   304.35  39.93
token ready     96.57   65.68   263.72  30.62   110.54  63.18   270.35  31.83
stream out      247.66  64.09   330.68  28.97   259.02  55.34   339.54  22.91
stream ready    114.80  87.62   246.50  38.98   94.01   93.15   241.94  43.39
control in      257.84  86.33   541.97  38.13   240.67  83.88   518.58  41.87
control out     381.23  59.90   590.59  24.61   365.97  56.26   596.22  21.21
resets          671.74          764.70          660.44          759.19
scan            252.94  62.01   360.70  27.20   256.17  61.20   362.16  25.28
==============  ======  ======  ======  ======  ======  ======  ======  ======

The tightest hold is again on the ``csr_`` read data at FF (21.2 ps,
revision). The same five classes of pins are reported as not timed, for the
reasons above.
