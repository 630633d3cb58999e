First sign-off runs of both revisions
=====================================

The routed layouts of the record on routing went through the whole sign-off
run several times, after each of the fixes below. Each whole run took 6 to
13 minutes. The faults below each changed the flow. The last runs, made with
``--record``, give SIGNOFF PASS for both revisions and wrote their figures to
``runs/signoff.csv``.

Names shared by a net and an instance
-------------------------------------

The first whole run of the base stopped eight checks at the netlist reader:

::

   ERROR rtl  yosys exited with 1: final.v:130283: ERROR: Cannot add cell
         `\scan_en_buf_0_0' because a signal with the same name was already created
   FAIL  parasitics  272 of 27251 loaded nets have no or partial parasitics:
         scan_en_buf_0_0, scan_en_buf_0_1, ...

The placement stage named each net of the scan-enable tree after the buffer
that drives it. The nets now take the suffix ``_out``, the delay buffers of
the clock root have nets of other names, and the last stage refuses a
netlist in which a net and an instance share a name.

Height of the M6 pads of the grid
---------------------------------

The same run failed the deck on one rule:

::

   fail rule/M6.W.2: 300 of 'Max. vertical width of M6 : 640nm' at (69.35, 31.16),
        (74.75, 31.16), (69.16, 36.56) and 297 more

These are the pads that the M5 to M8 via stacks leave on M6 under the 1.6 um
M8 straps. The grid stage now holds those vias to four rows of cuts
(``-max_rows``), which keeps the pads under 0.64 um.

Hold into the macros
--------------------

The second whole run of the base missed hold by 2.6 ps at the fast corner:

::

   hold/func/FF: -0.002633 ns, g_bank[7].u_bank.address_q[6]$_DFF_P_/QN
                 to g_bank[7].u_bank.u_sram.u_ram/addr_in[6]

The flow's own extraction had read +5.6 ps on the same layout. The macro's
clock runs on long channel wires, which sign-off's extraction makes slower
than the flow's, and at the fast corner the macro's clock arrives 18 ps after
the launching flop's there. The last stage now repairs hold on the extracted
layout whenever it reads less than 10 ps, to that margin, and routes the
change. That added about 1,000 buffers and 80 um2 to the base.

The frozen logic of the revision
--------------------------------

The first whole run of the revision failed its ``[frozen]`` table:

::

   fail logic: 4055 changes: g_bank[0].u_bank.address_q[0] (its logic differs
        from remap3657.Y, remap3658.Y and 1 more on), ...

Two things differed from the base. The setup repair of the clock stage had
rebuilt cones of logic, which the repair of each layout does in its own way,
and each outline stitched its scan chains by its own placement. Every setup
repair now keeps the logic (``-skip_pin_swap``), and the revision takes the
base's chains and scan-enable tree as they are. With the first fix alone
3,811 changes were left, all of them scan inputs. With both the check
passes.

Results
-------

=================================  =================  ===================
Figure                             Before the fixes   Last run
=================================  =================  ===================
checks that failed, base           10                 0
checks that failed, revision       4                  0
M6.W.2 markers                     300                0
nets without parasitics            272                0
worst hold, base (ps)              -2.6               +12.3
worst hold, revision (ps)          +0.7               +13.1
frozen logic changes, revision     4,055              0
=================================  =================  ===================

The last runs gave these sign-off figures:

===============================  ==========  ==========
Figure                           Base        Revision
===============================  ==========  ==========
worst setup slack (ps)           +55.4       +72.1
worst hold slack (ps)            +12.3       +13.1
clock latency (ps)               195.2       211.8
skew at the registers (ps)       8.5         10.0
worst port skew (ps)             3.8         4.4
clock-pin slew, typical (ps)     26.6        26.3
power (mW)                       53.0        53.0
static IR drop                   0.67%       0.66%
DRC and router violations        0           0
cell area (um2)                  4,110       4,143
===============================  ==========  ==========

Sign-off counts the skew at the registers without the macro clock pins,
which the project's clock check adds: 49.5 ps (base) and 58.6 ps (revision)
at the slow corner, within 80 ps. Of the power, 41.7 mW are the macros, whose
typical view charges a clock edge whether or not a macro is enabled, so the
power and the drop are estimates.

Two failures in these runs were not the layout's. The shift-mode reset
crossing matched nothing, since the shift constraints time the resets as
ports, and the entry was dropped from the configuration. The synthesized
netlist failed the gate-level bench from one random start (``csr_bvalid``
dropped before the response was taken). The fault was the bench's. Its
AXI4-Lite monitor counted a control reset only when ``ctl_rst_n`` fell, and
``ctl_rst_n`` is already low at time 0, so the power-up reset was not
counted and the monitor judged ``csr_bvalid`` while the control reset's
synchronizer was still flushing a random value. No transfer had been driven
yet. The monitor now counts the power-up reset. The RTL bench reproduces the
old failure from 9 of 100 random starts with the old monitor and from none
with the new one, and the sign-off runs that followed passed the bench on
both netlists.

Before the runs with ``--record``, the check ``record`` failed on both
revisions, since ``runs/signoff.csv`` had no row for them.

Clean rebuild
-------------

A clean checkout of commit 222946d ran ``make signoff``: synthesis, both
layouts, the project's own checks and both whole sign-off runs took
15 minutes in all and gave the same figures as the runs above.

::

   SIGNOFF PASS mataro_hb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mataro_hb_strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable there only because the checkout had no
locked copy beside it; in the working tree it passes.

