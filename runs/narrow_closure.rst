Closure of the narrow derivative
================================

The final layout of ``mataro_hb_narrow`` (run 7 of the record Clock tree of
the narrow derivative, routed) closes to the base's margins without an ECO
of its own: the flow's hold round and the input ports' hold stages of the
1.25 GHz grade, each mode timed alone, took hold to the 10.5 ps aim, and
setup kept its margin from the clock tree on. Sign-off's run with
``--record`` on commit 8385356's layout:

==========================================  =========  ===================
Figure                                      Limit      Narrow
==========================================  =========  ===================
setup at SS, functional                     +15 ps     +54.9 ps
hold at FF, functional / shift              +10 ps     +10.5 / +10.4 ps
hold at SS                                  0          +29.8 ps
setup in shift at SS                        0          +5.42 ns
data-pin transition at SS (own check)       320 ps     265.5 ps
routed utilization                          49.5%      49.08%
SLVT share of cells                         35%        2.0%
static drop, worst rail                     3%         1.15% (8.06 mV)
power on the workload (leakage)             estimate   53.95 mW (1.07 mW)
DRC markers, LVS                            0, pass    0, pass
==========================================  =========  ===================

The worst paths, from sign-off's reports (``python3 flow/path_excerpt.py
build/signoff/mataro_hb_narrow/timing``)::

   worst setup at SS, mode func: +54.9 ps
     from u_stage.decode_start[1]$_DFFE_PP_
     to   clockgate$_4
     22 stages, 681.5 ps; the largest:
         65.7 ps  u_stage.decode_start[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         45.9 ps  _28288_/Y (XOR2x2_ASAP7_75t_L)
         44.0 ps  _28422_/Y (OR4x1_ASAP7_75t_L)
   worst hold at FF, mode shift: +10.4 ps
     from tok_data[75]
     to   u_tok_in.skid_token[75]$_DFFE_PP_
     3 stages, 51.0 ps; the largest:
         36.5 ps  hold4755/Y (HB4xp67_ASAP7_75t_L)

The worst setup path ends at a clock gate's enable, as in the 1.25 GHz
grade: the gate's clock pin is reached ahead of the flops below it. The
worst hold path is a token input padded by the ports' hold stage.

The own checks on the same layout (``make signoff-narrow`` without its
sign-off run): floorplan, 15 of 15 (die width 95.85 um, 736 macro pins on
track); pin order, 0 of 397 differ from Release 1.2's base; clock, every
corner and mode; scan, 8 chains shift; control paths; transitions;
chip-level timing of the views at SS and FF (+106.7 ps setup at SS at
``out_tready``, +16.6 ps hold at FF at ``out_tdata[43]``). The Liberty check
fails on the SS and TT views at ``csr_awaddr`` (up to +15.35 ps against 8
ps), the writer's fault found on the 1.25 GHz base (Mataro-HB design
review, section Listed misses).

Sign-off judged no antennas (the kit has no antenna rules) and no frozen
layers. Not run: an ECO on the routed layout, which nothing asked for; a recovery
of leakage, which the 1.125 GHz grade never had.
