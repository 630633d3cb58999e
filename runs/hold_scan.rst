Hold buffers on the scan shift paths
====================================

The routed layouts of the first sign-off runs carried 2,182 (base) and 2,430
(revision) hold buffers, about 8% of the cells and 4% of the cell area. Of
these, 1,593 and 1,588 sat between one flop's QN and the next flop's SI. This
record gives the cause, the changes to the flow and the figures before and
after. All runs took the same synthesized netlist (``NEAR_BYTES`` = 192).

Cause
-----

We timed the base after the clock tree and before any hold repair, in shift
mode at the fast corner with placement parasitics. The worst chain link:

::

   u_stage.word_data[56]/CLK   106.0   clkbuf_2_1__f, clkbuf_3_5__f, clkbuf_leaf_41, clockgate$_103, clkbuf_0__04501_
   u_stage.word_data[56]/QN    133.5   clock-to-QN 27.6, load 1.2 fF
   u_stage.word_data[62]/SI    133.6   data arrival time
   u_stage.word_data[62]/CLK   127.0   clkbuf_2_2__f, clkbuf_3_6__f, clkbuf_4_15__f, clkbuf_leaf_104, clockgate$_104
                                 8.0   clock uncertainty
                                -4.2   clock reconvergence pessimism
                                 6.3   library hold time
                                -3.5   slack (VIOLATED)

The two flops stand next to each other, but their clock paths part at the
root buffer. The capture clock arrives 21 ps after the launch clock. About
9 ps of this is skew and 12 ps the 5% derates, of which the reconvergence
credit takes back only the 4 ps of the shared root buffer. The SDFHx1 gives 27 to 28 ps from
clock to QN at the fast corner. After the 8 ps uncertainty, the 6 ps hold
time of SI and the 2 ps repair margin, a link can absorb only about 11 ps of
derate and skew on branches that part.

The chains had been stitched by place after the first global placement, before
the tree was built. Sorted by the level at which the two clock paths of a link
part, the 4,077 links between flops were:

======================================  =====  ==============  ==============
Clock paths of the two flops            Links  Slack < 2 ps    Slack < 10 ps
======================================  =====  ==============  ==============
same leaf buffer or clock gate          1,770  0               0
part one level above the leaves         604    0               0
part two or more levels above           1,703  37              585
======================================  =====  ==============  ==============

Every link that needed delay belonged to the last class. Repair made the
count much larger. From a positive margin on, the hold repair also pads ends
that already meet it, against crosstalk, which no limit asks for. With that
padding the global-route stage added 585 buffers while no end missed. The
repair of the extracted layout added 1,048 buffers for 31 ends under its 10 ps
margin.

Changes
-------

* After the tree and before repair, the clock stage stitches each chain again.
  A chain keeps its flops, its ports and its length. Its flops are ordered by a
  walk of the clock tree, from the root, which takes the branches below each
  buffer in the order in which the old chain first reached them. Neighbours
  then share a leaf where they can. Otherwise their clock paths part as low in
  the tree as the chain allows, and the chain still starts and ends near its
  ports. Buffers left driving nothing are removed. A synchronizer's first
  stage still never ends a chain. The revision takes the base's order
  (``scan_order.tcl``), since its logic is frozen.
* Hold repair pads no end that already meets its margin. The option sits in
  the router's hooks in ``tools/``.
* Padding had also covered the macro inputs. Without it, the revision's
  sign-off failed hold at a bank:

  ::

     fail hold/func/FF: -0.004475 ns (at least 0), g_bank[5].u_bank.address_q[3]$_DFF_P_/QN
          to g_bank[5].u_bank.u_sram.u_ram/addr_in[3]; 4 of 9187 endpoints miss

  The flow had read +10.4 ps there. Sign-off's extraction made the channel
  branch 15 ps slower (clock pin at 130.1 ps against 115.1 ps). On the base,
  the difference was 8 ps. The last repair now gives the eight macro clock
  pins a hold uncertainty of 18 ps instead of 8, and the reports after it use
  the constraints' value again.
* In one run the setup repair of the clock stage removed a buffer that the
  placer had put on ``csr_wstrb[0]``, which left an AND5 on the port and failed
  sign-off's port-buffer check. The placement stage now marks every cell on a
  port's net as not to be touched, right after the ports are buffered.
* With fewer hold buffers, the routed base came out at 47.9% of the old band.
  The growth from the scanned netlist to the routed layout is now 1.125
  instead of 1.145, which gives 166 rows instead of 169. A growth that gives
  165 rows makes the revision's strip exactly 16.5 rows (a tenth of the free
  area), so the floorplan and the floorplan check round it differently. We
  avoided that row count.

Results
-------

Hold is the flow's worst at the fast corner over both modes, on its own
extraction. Sign-off figures come from ``signoff run --only
slack,electrical`` on the same layouts.

===================================  =================  =================  =================  =================
Figure                               Base, before       Base, after        Revision, before   Revision, after
===================================  =================  =================  =================  =================
die (um)                             187.49 x 217.89    187.49 x 217.08    187.49 x 213.30    187.49 x 212.49
hold buffers after the tree          549                403                779                380
hold buffers after global route      1,134              403                1,357              384
hold buffers, routed                 2,182              500                2,430              673
of these on scan shift paths         1,593              60                 1,588              168
hold buffer area (um2)               172.0              40.7               190.9              54.3
cells (no taps, fill or decap)       27,254             25,613             27,623             25,828
cell area with taps (um2)            4,138.1            4,027.5            4,168.2            4,012.1
utilization of the free area         49.5%              49.1%              55.4%              54.4%
worst setup slack, flow (ps)         +51.3              +70.3              +65.5              +25.5
worst hold slack, flow (ps)          +13.4              +10.1              +13.2              +10.1
worst setup slack, sign-off (ps)     +55.4              +77.2              +72.1              +35.8
worst hold slack, sign-off (ps)      +12.3              +9.0               +13.1              +8.4
wire length (mm)                     283.5              286.7              287.6              292.6
router violations                    0                  0                  0                  0
===================================  =================  =================  =================  =================

On the routed base, 3,261 links now share a leaf and 481 have clock paths that
part two or more levels up, of which 39 carry a hold buffer (before: 1,770,
1,703 and 1,327). The revision's tree differs from the base's, which its
chains follow, so it keeps more such links: 689, of which 143 carry a hold
buffer. The stitch adds 3.0 mm of scan wire to the base. Most of the buffers
left in the base (about 370 of 500) are on the input ports, mostly the token
inputs, ahead of or behind their port buffers.

The two changes were also tried apart, on the old outline of 169 rows:

==============================================  ==============  ==============
Flow                                            Base, routed    Revision, routed
==============================================  ==============  ==============
as before                                       2,182           2,430
no padding, chains as before                    902             not run
chains along the tree, padding as before        944             1,342
chains along the tree, no padding               366             622
==============================================  ==============  ==============

Grouping only by leaf and its parent, as a first version of the stitch did,
left 347 buffers on the base's scan paths with padding (against 240 for the
walk of the whole tree). Ordering the groups by clock arrival gained no more
than the walk of the tree did.

Checks
------

On the final layouts of both revisions, the floorplan check passes (8 chains
of 510 to 511 flops, no chain ending on ``sync_meta``). The scan shift
simulation passes every chain. Sign-off's ``slack``, ``electrical`` and
``clocks`` pass on both, ``frozen`` passes on the revision against the base,
and ``structure`` and ``equiv`` pass on both.

Not run, or failed
------------------

* The whole sign-off run (DRC, LVS, IR drop, the bench on the netlists,
  mutants, crossings) was not repeated on these layouts.
* In a trial on the outline of 164 rows, the floorplan check reported the
  revision's chain 3 broken after 250 flops. The setup repair had put a
  ``CKINVDCx16`` on that chain's net, which the check does not follow as an
  inverter. Followed as one, the chain reaches ``scan_out[3]`` with all 511
  flops, and the scan shift simulation passed there.
* Run-to-run noise in repair moves the routed cell area by about one point of
  utilization, so either revision can leave the check's window of one point
  in a later run.
* The revision's setup slack fell from +72.1 to +35.8 ps at sign-off. No path
  was looked into.
* A lower margin for the extracted repair of flop paths was not tried. The
  flow read them about 1 ps better than sign-off did (10.1 against 9.0 ps on
  the base). Other SDFH drives or flavours were not tried either.
* The hold buffers on the token inputs were left as they are.
