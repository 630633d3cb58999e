Transitions read by the flow and by sign-off
============================================

The write data, check bits and addresses of each bank are driven from the
band below the macros, and on the 1.25 GHz grade's final layouts (Release
1.4) the last gate of a few of them sits 140 to 230 um of wire from its macro
pin.
On those wires the flow's timer reads the worst data transitions of the
block at SS: 326.0 ps in the base and 324.6 ps in the revision. The run
record Leakage recovery of the 1.25 GHz grade (section Results) quotes
sign-off at 288.5 and 279.5 ps, and the leakage recovery's 290 ps guard and
every repair stage read the flow's figure. We traced both readings to the
same pins.

The pins
--------

``flow/slew_pins.tcl`` loads a final layout as the leakage recovery does
(one corner, the functional mode, the SPEF read ahead of the constraints)
and lists the worst data-pin transitions with their drivers. At SS:

==========  ===============================  ============  =========  ========  ========  =========  =========
Layout      Pin                              Driver        Wire       Wire      Table     Pin        Liberty
                                                           (fF)       (Ohm)     slew ps   slew ps    limit ps
==========  ===============================  ============  =========  ========  ========  =========  =========
base        ``_27814_/Y``                    XNOR2x2 R     34.0       1,929     193.7     326.0      4000
base        ``g_bank[6]...wd_in[37]``        same net      34.0       1,929     193.7     276.3 (1)  none
base        ``g_bank[7]...addr_in[10]``      INVx3 L       37.3       3,194     60.4      288.2 (1)  none
base        ``rebuffer2250/Y``               INVx2 R       29.6       2,508     124.4     288.0      320
revision    ``_27063_/Y``                    XNOR2x2 L     43.5       3,087     187.5     324.6      4000
revision    ``g_bank[1]...wd_in[34]``        same net      43.5       3,087     187.5     299.1 (1)  none
revision    ``_27965_/Y``                    XOR2x2 R      31.4       1,946     175.4     304.9      4000
revision    ``_26729_/Y``                    XNOR2x2 L     40.4       3,085     186.9     304.5      4000
revision    ``_30710_/A1``                   INVx2 R       25.2       2,784     167.8     280.1      320
==========  ===============================  ============  =========  ========  ========  =========  =========

(1) At a macro pin the timer gives the transition in the macro's own measure,
20% to 80%, where the cells measure 10% to 90%. In the cells' measure these
are 368.4, 384.3 and 398.8 ps.

The wire columns are the net's wire capacitance and the resistance from the
driver to the pin, summed from the SPEF. The table slew is the driver's
Liberty value at its effective load. Each net carries 5 fF of pin load. The
pins at 326.0 and 324.6 ps each drive one check bit of the write data into a
macro, from the last gate of the SECDED encoder and the error injection.

Cause
-----

Both readings rest on the same inputs and the same delay calculation:

- Parasitics. Sign-off extracts with the same engine, rules and cut
  resistances as ``flow/extract.tcl``. Its SS SPEF and the flow's differ only
  in the masters named on ``*I`` lines, net for net the same resistors and
  capacitors, because its stored run read an earlier DEF of the recovery
  (``dad481c3`` and ``13a161a6`` against the release's ``d1b25800`` and
  ``3e6bc781``). The listed pins read the same on both DEFs.
- Libraries. Sign-off reads the same files in another order (RVT first), with
  its own copies of the SEQ libraries, which lack some ``when`` conditions. The flow's timer with sign-off's list gave the table
  above to the last digit.
- Constraints. Both read ``constraints/grade_1250/func.sdc``. The input ports'
  driving cell gives about 8 ps on the token inputs and plays no part.
- Lookup. The drivers' tables are read inside their range (input
  transition 115.9 ps against an index of 320 ps, effective load 26.4 fF
  against 92.16 fF at ``_27814_/Y``). No lookup is extrapolated.

The 326.0 ps is the transition of the driver's waveform in the delay
calculator's pi model (C2 3.7 fF, 1.85 kOhm, C1 35.3 fF), where the wire's
resistance holds back the far capacitance and leaves a long tail. The
table's own figure is 193.7 ps. OpenROAD's timer, run on the flow's inputs,
read the same pin at 326.3 ps.

The readings only seem to differ because sign-off's slew item names the pin
of least slack against that pin's own limit, not the largest transition. Its
capacitance item does the same (``_37161_/Y`` at 9.3 fF against 23.04 fF).
The kit's SIMPLE libraries, which hold the XOR and XNOR gates, set
``default_max_transition`` to 4000 ps, and Liberty gives no output of theirs a
limit of its own, so their outputs are held to 4 ns. The INVBUF, AO, OA and
SEQ libraries set 320 ps, and every cell input carries 320 ps. The macro's
inputs have no limit at all, since its 0.227 ns default applies to outputs
only. Sign-off therefore names ``rebuffer2250/Y``, an INVBUF output 31.5 ps
under 320 ps, and never lists ``_27814_/Y``, which is 3674 ps under its
limit. The flow's electrical report (``final_electrical.rpt``) is empty for
the same reason.

Where sign-off names a pin, the two agree within 0.6 ps
(``flow/slew_compare.py``, its own DEF on both sides):

==========  ====================  =========  ===========  ==========
Layout      Pin                   Flow ps    Sign-off ps  Difference
==========  ====================  =========  ===========  ==========
base        ``rebuffer2250/Y``    288.0      288.5        -0.5
revision    ``_30710_/A1``        280.1      279.5        +0.6
==========  ====================  =========  ===========  ==========

Which reading holds
-------------------

The flow's reading holds, and sign-off, given the same pins, reads the same
figure. ``_27814_/Y`` (326.0 ps, base) and ``_27063_/Y`` (324.6 ps,
revision) are over the 320 ps limit at SS. Sign-off passes them because the
kit gives those outputs 4000 ps, not because it reads them lower. The figure
of 288.5 and 279.5 ps quoted as the worst data transition in the run records
Leakage recovery of the 1.25 GHz grade and Release 1.4, and in row H2 of the
design review, is the pin nearest its own limit. It is not the worst
transition.

The macro inputs behind them are worse in the cells' measure (368 and 399
ps) and are held to nothing. They also lie beyond the macro's 227 ps index.
The typical-only macro model gives a flat 50 ps setup there, so the setup
figures do not move, but at those pins they are estimates. The
recovery's rule compared the macro pins' own figures with 290 ps, which lets
a 384 ps edge through in the cells' measure.

Guard for a repair stage
------------------------

No correction for sign-off is needed. On the same layout and inputs the flow
reads the pins sign-off names within 0.6 ps of it. A repair stage should:

- guard on the flow's own reading at 290 ps at SS, as the recovery does,
  leaving 30 ps for the route and extraction that follow the stage;
- apply it to every data pin, own outputs included, whatever limit Liberty
  gives the pin, since outputs of SIMPLE cells carry 4000 ps and macro inputs
  none, so neither the flow's repair nor sign-off holds them;
- scale the guard at macro inputs to the macro's measure, 217.5 ps
  (290 times 0.75), which also keeps the lookup within the macro's 227 ps
  index.

The two pins over 320 ps (and ``_27965_/Y``, ``_26729_/Y`` and the macro
inputs over the guard) remain on the release layouts. Mending them needs a
buffer or a stronger driver near the macro pin, and a limit that sign-off
checks, such as ``set_max_transition`` in the functional constraints. Neither
was tried here.

Runs
----

Each was run from the checkout at SS, with its table written outside it:

- ``LAYOUT_DIR=build/grade_1250/base CORNER=slow
  SDC=constraints/grade_1250/func.sdc COUNT=20 TABLE=base_slow.tsv
  tools/pnr.sh flow/slew_pins.tcl base_slow.log`` on the release base
  (``d1b25800``), 2.6 s, and the same with
  ``LAYOUT_DIR=build/grade_1250/strip`` on the release revision
  (``3e6bc781``), 2.0 s.
- The same command on a folder holding sign-off's exported DEF and its SS
  SPEF, for each configuration (``dad481c3``, 2.4 s, and ``13a161a6``,
  2.5 s).
- The base run on ``dad481c3`` again with sign-off's library list in place of
  the flow's, in a scratch copy of the script, 2.0 s.
- ``python3 flow/slew_compare.py --flow TABLE --signoff
  build/signoff/mataro_hb_1250 --def DEF --out FILE`` (and
  ``mataro_hb_1250_strip``) on each of the four tables, 0.2 s each.
- The listed pins in OpenROAD's timer from the flow's libraries, layout,
  SPEF and constraints of the release base, in a scratch session, 34 s.
- ``CORNER=fast COUNT=5`` of the first command, 1.4 s, to see that the script
  runs at another corner.

Sign-off was not run. Its figures come from its stored runs of the earlier
DEFs (``report.json`` and ``timing/func/SS/max_slew.rpt``), whose reports
name one pin a corner and mode, so its reading of ``_27814_/Y`` and
``_27063_/Y`` is inferred from identical inputs and OpenROAD's 326.3 ps, not
read. The shift mode, the typical corner and the 1.125 GHz grade were not
listed, and no fix was tried.

The derivative
--------------

The narrow derivative's repair holds every data pin to 290 ps at SS by the
flow's reading, whatever the pin's Liberty limit (``data_slew_guard`` in the
flow's settings). On its final layout, which sign-off read from the same
DEF, ``flow/slew_compare.py`` sets the two readings side by side:

========================================  ========  ==========  ===========  ==========
Pin                                       Driver    Flow ps     Sign-off ps  Difference
========================================  ========  ==========  ===========  ==========
``input2731/A`` (``ctl_rst_n``)           port      240.7       240.2        +0.5
``input2730/A``                           port      223.8       not named
``scan_out[6]``                           BUFx2     221.0       not named
``_27948_/Y``                             XNOR2x2   214.8       not named
``g_bank[5]...wd_in[32]``, worst macro    XNOR2x2   199.1 (1)   not named
========================================  ========  ==========  ===========  ==========

(1) In the macro's own measure; 265.5 ps in the cells'.

Here the worst data pin of the flow is the pin that sign-off names, and the
two agree within 0.5 ps. Every pin is under 290 ps in the cells' measure,
the macro pins included, and ``make VARIANTS=narrow check-transitions``
passes. On the released layouts the same check fails: on both 1.25 GHz
layouts at the two XNOR outputs and at macro inputs, and on both 1.125 GHz
layouts at macro inputs alone (up to 330.9 and 397.3 ps in the cells'
measure). These stay as released and are listed.

Runs: ``make VARIANTS=narrow check-transitions`` and ``python3
flow/slew_compare.py --flow build/narrow/slew_pins_slow.tsv --signoff
build/signoff/mataro_hb_narrow --def build/narrow/final.def`` after the
derivative's sign-off run of commit 8385356's layout; ``check_transitions.py``
on the tables of ``flow/slew_pins.tcl`` for the four released layouts.
