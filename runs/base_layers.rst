Base layers with spare cells
============================

Both revisions were laid out again on the Release 1.1 RTL, with 297 spare
cells placed in their base layers, so that the next change to the function
can be made in metal alone. The layouts are built from the committed netlist
of record (``netlist/mataro_hb.v``), which ``make netlist-of-record`` wrote
from the RTL at commit 4f57423. Its body is the synthesized netlist of
Release 1.1 line for line. The run was ``make signoff`` in a clean build
folder at 8 threads, and it judged both revisions.

Spare cells
-----------

Every cluster holds the same eleven cells, 4.59 um of one row. The placement
log lists each cluster's place.

==========  ========================  =====  ==========  ===============
Kind        Cell                      Count  Area (um2)  Note
==========  ========================  =====  ==========  ===============
tie low     TIELOx1_ASAP7_75t_L       27     1.18        ties the inputs
tie high    TIEHIx1_ASAP7_75t_L       27     1.18        for later edits
inverter    INVx1_ASAP7_75t_L         54     2.36
NAND2       NAND2x1_ASAP7_75t_L       27     2.36
NOR2        NOR2x1_ASAP7_75t_L        27     2.36
AOI22       AOI22x1_ASAP7_75t_L       27     3.94
OAI22       OAI22x1_ASAP7_75t_L       27     3.94
XOR2        XOR2x2_ASAP7_75t_L        27     4.33
buffer      BUFx2_ASAP7_75t_L         27     1.97
scan flop   SDFHx1_ASAP7_75t_L        27     9.84        on the chains
total                                 297    33.46       1.0% of cells
==========  ========================  =====  ==========  ===============

==========  =================  =================  ==========================
Cluster     Base (x, y um)     Revision           Aim
==========  =================  =================  ==========================
g00 - g62   x 12.96 to 169.94  same x             7 x 3 grid over the band
            y 10.80 / 27.81 /  y 9.72 / 25.11 /
            44.82              40.50
csr         135.16, 5.40       141.80, 4.86       ``hb_csr`` registers
inj_ctl     123.01, 24.03      126.79, 21.33      ``hb_inj_ctl`` registers
err_count   128.68, 15.39      133.49, 12.69      ``hb_err_count`` registers
copy_seq    17.93, 29.70       15.17, 29.70       ``hb_copy_seq`` registers
out         163.03, 28.08      171.50, 26.73      ``hb_out`` registers
stage       113.51, 24.84      119.50, 22.41      ``hb_stage`` registers
==========  =================  =================  ==========================

The scan chains grew from 578 to 581 and 582 flops, and the core clock has
4,659 sinks in place of 4,632.

Results against Release 1.1
---------------------------

Sign-off figures unless the row says otherwise. Both runs gave 30 and 31
passed checks and failed ``rebuilt`` alone, because the Liberty views, the
functional and shift SDC and the LEF's obstructions follow the new routing.
The views were copied into ``release/`` after the run. The LEF's size and all
397 pin shapes equal those of Release 1.1, and the pin files are unchanged
(``checks/compare_pins.py release/VARIANT build/handoff/VARIANT``, 0 of 397
differ, run before the copy).

=================================  ==========  ==========  ==========  ==========
Figure                             Base, 1.1   Base        Rev., 1.1   Revision
=================================  ==========  ==========  ==========  ==========
utilization, routed (check)        48.18%      48.60%      53.92%      54.19%
placed cells                       29,369      29,638      29,730      29,838
hold buffers (DEF)                 380         385         575         543
setup, SS (ps)                     +50.6       +52.8       +48.4       +60.4
hold, FF (ps)                      +10.5       +10.6       +10.6       +10.6
hold, SS (ps)                      +30.3       +30.6       +25.8       +25.9
clock transition, SS (ps, check)   52.0        51.1        50.9        50.8
insertion, core, SS (ps, check)    247.1       251.0       239.5       255.7
skew with SRAM pins, SS (ps)       52.6        51.2        45.9        48.6
SRAM clock lead, SS (ps, dumps)    38.7        38.8        34.7        38.4
SRAM clock lead, FF (ps, dumps)    17.4        16.7        10.4        17.0
power, workload (mW)               54.0        54.2        54.3        54.0
static drop, worst rail            0.67%       0.67%       0.71%       0.71%
die area (um2)                     41,914.8    41,914.8    40,953.0    40,953.0
=================================  ==========  ==========  ==========  ==========

The SRAM clock lead is the mean flop arrival less the mean macro clock pin
arrival, from the clock check's dumps. The revision's lead at FF rose from
10.4 to 17.0 ps with this tree.

The flow's own final report reads hold at FF 8.2 ps in the base, in a
session with both corners loaded, against sign-off's 10.6 ps. Release 1.1
saw the same kind of gap on the shift-mode port paths. The worst path there
is ``tok_data[40]`` into ``u_tok_in.token[40]``.

Checksums
---------

==============  ====================================================================
File            SHA-256
==============  ====================================================================
base DEF        ``c86567b1b758558447d449b3e21ccaec6645a42c135396dcb6e6b068926cce04``
base GDS        ``249b48b96acac338f4f096770937470e335a8e7c2dafdf250971e70c98745d1c``
revision DEF    ``0a31fb1c9edcfa336e21e7dd07931bb4a36bbce9310d6849e42a085da8c0e0fd``
revision GDS    ``926b337fb86bb2bd63b62d41cacdf9c4b9bc22ebafa0ccd36db75ba9638c2bed``
==============  ====================================================================

Sign-off of the base-layer commit
---------------------------------

Commit 0976191 holds these base layers, the netlist of record and the
copied views. Both sign-off runs and both ``--release`` runs were made on
it, on the build above, two at a time::

   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mataro_hb: 31 passed; not applicable: frozen, antenna, levels   (--release)
   SIGNOFF PASS mataro_hb_strip: 32 passed; not applicable: antenna, levels     (--release)

The first ``--release`` run of the base ended in five fault errors, because
the disk filled while it copied the project for them. It was run again
alone and passed. The record check passed in all four runs against the
Release 1.1 figures of runs/signoff.csv, which were not renewed here.
