Worst paths by class on the final layouts
=========================================

We read the worst setup and hold path of each path class on both routed
layouts at the slow and the fast corner, in the functional mode, with the
flow's extraction of the final database (``make path-classes``, which runs
``flow/path_classes.tcl`` one corner a session). The sign-off run's own
slack is within a few ps of these figures. Paths that start or end at a
macro rest on its typical-only view with a 10% derate, so they are
estimates.

Setup slack
-----------

=====================================  ==========  ==========  ==========  ==========
Class                                  Base SS     Base FF     Rev. SS     Rev. FF
=====================================  ==========  ==========  ==========  ==========
worst of the block                     +35.6       +268.9      +47.0       +259.9
SRAM to bank register                  +66.0       +293.6      +65.5       +309.3
bank register to ``hb_stage``          +111.1      +462.9      +119.5      +469.6
near-buffer select to ``hb_stage``     +50.1       +417.8      +64.2       +423.8
into the SRAM (write, address)         +75.6       +437.8      +107.0      +423.2
input ports                            +143.3      +268.9      +154.7      +268.6
output ports                           +168.2      +285.0      +108.3      +259.9
control clock (AXI4-Lite side)         +272.4      +534.3      +229.9      +511.7
control to core                        +105.0      +457.1      +126.0      +458.5
=====================================  ==========  ==========  ==========  ==========

Hold slack
----------

=====================================  ==========  ==========  ==========  ==========
Class                                  Base SS     Base FF     Rev. SS     Rev. FF
=====================================  ==========  ==========  ==========  ==========
worst of the block                     +27.8       +10.1       +26.7       +8.6
SRAM to bank register                  +128.0      +165.7      +116.0      +151.4
bank register to ``hb_stage``          +42.2       +16.2       +39.6       +14.5
near-buffer select to ``hb_stage``     +247.5      +126.0      +234.6      +124.1
into the SRAM (write, address)         +89.7       +20.5       +79.4       +20.1
input ports                            +30.6       +11.5       +26.7       +8.6
output ports                           +60.7       +30.1       +54.2       +30.7
control clock (AXI4-Lite side)         +30.6       +12.1       +26.7       +10.1
control to core                        +40.2       +15.0       +37.9       +13.9
=====================================  ==========  ==========  ==========  ==========

What limits each class
----------------------

- The worst setup path of the base is the sequencer's own loop:
  ``split_valid`` to the stream offset, through the room rule, the issue
  decision and the offset adder (16 cells). In the revision it is the
  poison-offset adder behind ``base_line``. Both are control logic that
  grew with the four-word staging register. The next step would be to
  register the room decision one edge ahead, which the 7-cycle bound does
  not allow on the match path, or to move the offset adder's carry out of
  the issue cone.
- SRAM to bank register is the macro's read time (its typical view with the
  10% derate) plus the SECDED decode into the ``uncorrectable`` flag. Its slack follows the 40 ps early macro clock.
  A shorter decode tree for the flag is the next step.
- The near-buffer select is the 12-way slot select and the 32-way lane
  select into the four-word merge. It is the class that the change to
  16-byte beats at any lane touched most, and it has 50 ps at SS.
- Into the SRAM, the write data and check bits come from the bank write
  registers in the band and cross the channel, so the wire up the channel
  limits them. Hold there is set by the macro's 50 ps hold, covered by the
  early macro clock and the repair's buffers.
- Port paths hold their budgets (400 ps in, 445 ps out on the stream,
  890 ps on AXI4-Lite). ``tok_ready`` leaves from the reset synchronizer
  through the ready logic and is the worst output. Hold on the token inputs
  at FF (8.6 ps in the revision) is the least margin of the block and is set
  by the input buffers and the short wire from the west pins.
- The control clock's paths have more than a core period to spare, since
  they are timed at the divided clock's 1.78 ns.

The hold paths that end at ``SI`` pins are scan paths that the functional
constraints leave timed. Shift mode at 100 MHz is checked on its own by
sign-off.
