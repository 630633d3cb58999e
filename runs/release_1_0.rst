Release 1.0
===========

Release 1.0 was built by ``make signoff`` from a clean checkout of commit
2d21f56, beside the locked limits, with ``build/`` empty, at the flow's
pinned 8 threads. The run took 1,157 s (19 min): synthesis, both revisions
to GDS, the hand-off views, every own check and both sign-off runs, and it
ended with exit status 0. ``signoff run --release`` then ran on both
configurations of the same build.

A first release run, of commit 89d0db4 (1,161 s), also gave SIGNOFF PASS on
both revisions, with every own check passing, but its revision signed off
hold at the fast corner at +9.4 ps, 0.7 ps under the base's +10.1 ps. The
revision's last hold repair now aims at 11 ps, and the base's stays at
10 ps (Hold at the macro inputs, flow against sign-off, section The
revision's repair target). The base came out of both runs byte for byte the
same. This record gives the second run, and the first where they differ.

Verdicts
--------

The two lines of ``make signoff``, then those of ``signoff run --release``
(862 s and 826 s, the two side by side)::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels

The record check of both runs compared their figures with runs/signoff.csv,
within 2%. Its base rows were written by the run on the layouts of
``build/r3``, which equal the release's base, and its revision rows by a run
with ``--record`` on the trial layouts of ``build/r4``, which equal the
release's revision byte for byte.
``signoff lock`` gave LOCK PASS, and both runs' ``lock`` check passed. Their
``rebuilt`` check found the committed release views (LEF, Liberty at three
corners, SDC, pins) equal to the ones that the run had just built, 8 of 8 in
each revision.

The own checks of ``make signoff`` all passed on both revisions:

==============================  ==============================================
Check                           Result
==============================  ==============================================
floorplan and layout            0 failed; utilization 49.7% and 55.6% routed,
                                SLVT 3.9% and 9.8%
clock, every corner and mode    0 failed; worst transition 53.7 and 51.1 ps
                                (SS), insertion 250.4 and 246.2 ps
scan shift                      8 chains of 578 in each netlist, PASS
pins                            397 pins, none north, 0 differ
control paths                   65 inputs and 42 outputs on ``ctl_clk``, 0
                                failures, in each revision
Liberty views                   six views, 0 failed at 8 ps
SRAM model                      6 ports match the LEF and Liberty
four-state run                  no unknown control output in 369 cycles
==============================  ==============================================

Figures against the previous record
-----------------------------------

The previous record is Sign-off runs on the mixed-traffic netlist; the
column ``Rev., first`` is the first release run's revision. Sign-off figures
unless the row says otherwise.

=================================  ==========  ==========  ==========  ===========  ==========
Figure                             Base, old   Base        Rev., old   Rev., first  Revision
=================================  ==========  ==========  ==========  ===========  ==========
setup, SS (ps)                     +42.7       +51.7       +54.1       +59.4        +59.4
hold, FF (ps)                      +8.8        +10.1       +3.7        +9.4         +10.5
setup, shift, SS (ns)              +5.42       +5.41       +5.38       +5.40        +5.40
clock transition, SS (ps, check)   86.9        53.7        80.6        51.1         51.1
SRAM clock lead, FF (ps, check)    9.3         18.1        20.9        13.0         13.0
insertion, core, SS (ps, check)    224.6       250.4       236.2       246.2        246.2
skew with SRAM pins, SS (ps)       51.4        52.8        64.0        42.7         42.6
utilization, routed (check)        49.2%       49.7%       54.7%       55.6%        55.6%
placed cells                       30,062      29,622      30,143      30,154       30,275
hold buffers (DEF)                 753         472         721         779          900
power, workload (mW)               54.3        54.3        54.3        54.6         54.6
static drop, worst rail            0.65%       0.67%       0.69%       0.71%        0.71%
=================================  ==========  ==========  ==========  ===========  ==========

Coverage (100% of lines, 98.7% of branches), the mutant scores (30 of 30, 19
of 20 in control), the bench rates and the latency are those of record,
since the RTL and the bench's runs are unchanged. DRC markers beyond a stock
block and router violations are 0 in both.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each revision,
over both modes, from the sign-off reports of the release build (the
layouts whose checksums are given below). ``flow/path_excerpt.py`` picks
them and lists each path's largest stages::

   base
   worst setup at SS, mode func: +51.7 ps
     from u_stage.base_line[4]$_SDFFE_PP0P_
     to   u_stage.poison_offset[61]$_SDFF_PP0_
     24 stages, 766.6 ps; the largest:
         89.9 ps  u_stage.base_line[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         48.2 ps  _31409_/Y (OR4x2_ASAP7_75t_SL)
         47.5 ps  _31315_/Y (OR5x1_ASAP7_75t_SL)
         37.6 ps  _31503_/Y (OA332x1_ASAP7_75t_L)
   worst hold at FF, mode func: +10.1 ps
     from u_stage.word_data[464]$_DFFE_PP_
     to   u_stage.word_data[82]$_DFFE_PP_
     1 stages, 28.5 ps; the largest:
         28.5 ps  u_stage.word_data[464]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)

   revision
   worst setup at SS, mode func: +59.4 ps
     from u_stage.present[10]$_SDFF_PP0_
     to   u_stage.base_line[51]$_SDFFE_PP0P_
     30 stages, 759.3 ps; the largest:
         78.5 ps  u_stage.present[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         38.6 ps  _27956_/Y (AO32x2_ASAP7_75t_SL)
         37.3 ps  _28057_/Y (AO331x1_ASAP7_75t_SL)
         36.9 ps  _28134_/Y (OA331x2_ASAP7_75t_SL)
   worst hold at FF, mode shift: +10.5 ps
     from csr_wdata[24]
     to   u_csr.inj_data[24]$_SDFFE_PP0P_
     3 stages, 46.6 ps; the largest:
         32.1 ps  _30532_/Y (OA331x1_ASAP7_75t_R)
         12.7 ps  input2608/Y (BUFx3_ASAP7_75t_SL)
          1.8 ps  csr_wdata[24] (in)

The stage delays exclude the clock paths, which the slack counts too. The
setup paths are the staging register's offset and line arithmetic, not the
read path from the banks. The hold paths are a register-to-register path
with one stage in the base and a port path in shift mode in the revision.

Checksums
---------

The base's layout changed against the record, because both modes' constraints
now state the clock transition limit, the channel branches of the macro
clock were rebuilt for it, and the routed database is extracted as sign-off
extracts it before the last repair. Its files equal those of the first
release run and of the run on ``build/r3`` byte for byte, and the
revision's those of the trial run on ``build/r4``:

=================  ================================================================
File               SHA-256
=================  ================================================================
base DEF           ``11e269634cebb9174bd86ab6ca070844c65b248c698e955ff381cf356a429351``
base GDS           ``9bf00fdd190a45597f503659c64be4f662b035a68fc152ffade137bb5e3f6dae``
revision DEF       ``9329c14ec19e263644789a94d91b733b228146f31aaae21685d9358bef795e6c``
revision GDS       ``b3acd8f3452561960387b6f1c7686f951f0ac4a7d0303027ccf1e819e66808e2``
=================  ================================================================

The base of record was ``f0a0c3f4...9a11`` (DEF) and ``33a43041...2546``
(GDS). The first release run's revision was ``a10f2688...0c34`` (DEF) and
``58b518c3...9c1f`` (GDS).

Control paths
-------------

``make check-control-paths`` on the base (the revision's table has the same
ports, registers and clocks, with a worst setup slack of +259.1 ps on
``csr_araddr``)::

   port           dir   bits registers  clocks              setup_ps
   csr_araddr     in      12 32         ctl_clk                277.6
   csr_arvalid    in       1 34         ctl_clk                432.9
   csr_awaddr     in      12 116        ctl_clk                317.5
   csr_awvalid    in       1 118        ctl_clk                335.4
   csr_bready     in       1 1          ctl_clk                652.0
   csr_rready     in       1 1          ctl_clk                673.5
   csr_wdata      in      32 1-70       ctl_clk                420.8
   csr_wstrb      in       4 8-91       ctl_clk                419.2
   csr_wvalid     in       1 118        ctl_clk                343.6
   csr_arready    out      1 2          ctl_clk                431.2
   csr_awready    out      1 2          ctl_clk                422.3
   csr_bresp      out      2 0          constant                   -
   csr_bvalid     out      1 2          ctl_clk                559.5
   csr_rdata      out     32 1          ctl_clk                667.9
   csr_rresp      out      2 0          constant                   -
   csr_rvalid     out      1 2          ctl_clk                563.3
   csr_wready     out      1 2          ctl_clk                404.2
   irq            out      1 1          ctl_clk                677.3
   control paths PASS: 65 inputs, 42 outputs, 0 failures (build/base)

What was not run
----------------

* ``make model`` (the Murphi models) and ``make sim`` (the bench in the
  simulator) are outside ``make signoff``. The simulator ran the bench with
  the new control-clock checks before the first release run, 11 of 11
  passing, and the models are unchanged. Neither reads the layout, which is
  all that changed between the two runs.
* ``make mutant-proofs`` is outside it too. Its two new tasks ran before the
  first release run (``fourth_word_feed`` PASS in 50 s,
  ``room_without_retire`` FAIL as expected in 169 s); the others are
  unchanged.
* No chip-level timing ran on the new views. The chip constraints are
  unchanged.
* Launch-off-shift patterns for the control clock divider are not covered.
