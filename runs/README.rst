Layout runs
===========

Each run of the layout flow that decided something has a row here and a
record of its own. Timing is at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with the constraints' 5% derates, ideal clocks and
placement parasitics. The SRAM has only a typical view (10% derate), so every
slack that starts at a bank is an estimate. DRC is counted on routed runs
only. Area is the standard-cell area with taps; the eight macros add
27,096 um2.

================  =======  ==================  ======  ======  =======  ========  ===  ========  ===============
Run               Variant  Stage reached       WNS ps  TNS ps  Hold ps  Overflow  DRC  Area um2  Die um
================  =======  ==================  ======  ======  =======  ========  ===  ========  ===============
`grid_mesh`_      base     power grid, failed                                                    187.27 x 217.08
`placement_1`_    base     global placement    +45.4   0       +2.1     0.100     --   3,774     187.27 x 217.08
`placement_1`_    strip    global placement    +40.0   0       -1.7     0.099     --   3,784     187.27 x 212.49
`vt_flavours`_    base     global placement    +49.7   0       +1.7     0.099     --   3,806     187.27 x 217.08
`clock_tree_1`_   base     clock tree          +47.5   0       +5.6     --        --   4,002     187.49 x 217.89
`clock_tree_1`_   strip    clock tree          +36.9   0       +5.4     --        --   4,025     187.49 x 213.30
`routing_1`_      base     routed, extracted   +51.3   0       +13.4    0         0    4,138     187.49 x 217.89
`routing_1`_      strip    routed, extracted   +65.5   0       +13.2    0         0    4,168     187.49 x 213.30
`signoff_1`_      base     sign-off            +55.4   0       +12.3    0         0    4,110     187.49 x 217.89
`signoff_1`_      strip    sign-off            +72.1   0       +13.1    0         0    4,143     187.49 x 213.30
`outline`_        base     outline, old                                                          187.49 x 217.89
`outline`_        strip    outline, old                                                          187.49 x 213.30
`hold_scan`_      base     routed, extracted   +70.3   0       +10.1    0         0    4,028     187.49 x 217.08
`hold_scan`_      strip    routed, extracted   +25.5   0       +10.1    0         0    4,012     187.49 x 212.49
`signoff_2`_      base     sign-off, failed    +39.6   0       +4.7               0    4,561     187.49 x 223.29
`signoff_2`_      strip    sign-off, failed    +39.0   0       +7.0               0    4,669     187.49 x 218.16
`signoff_2`_      base     routed, extracted   +35.6   0       +10.1              0    4,621     187.49 x 223.56
`signoff_2`_      strip    routed, extracted   +47.0   0       +10.1              0    4,624     187.49 x 218.43
`paths_2`_        base     routed, extracted   +35.6   0       +10.1              0    4,621     187.49 x 223.56
`paths_2`_        strip    routed, extracted   +47.0   0       +8.6               0    4,624     187.49 x 218.43
`base_rebuild`_   base     routed, compared                                                      187.49 x 223.56
`signoff_2`_      base     sign-off            +42.7   0       +8.8               0    4,590     187.49 x 223.56
`signoff_2`_      strip    sign-off            +54.1   0       +3.7               0    4,596     187.49 x 218.43
`outline`_        base     proposed outline                                                      187.49 x 223.56
`outline`_        strip    proposed outline                                                      187.49 x 218.43
`clock_trans`_    base     routed, extracted   +50.7   0       +10.0    0         0    4,552     187.49 x 223.56
`clock_trans`_    strip    routed, extracted   +48.4   0       +10.1    0         0    4,564     187.49 x 218.43
`clock_trans`_    base     routed, extracted   +46.6   0       +10.1    0         0    4,550     187.49 x 223.56
`clock_trans`_    strip    routed, extracted   +55.9   0       +10.1    0         0    4,565     187.49 x 218.43
`macro_hold`_     base     routed, extracted   +51.6   0       +10.1    0         0    4,670     187.49 x 223.56
`macro_hold`_     strip    routed, extracted   +58.8   0       +9.8     0         0    4,698     187.49 x 218.43
`release_1_0`_    base     sign-off            +51.7   0       +10.1    0         0    4,639     187.49 x 223.56
`release_1_0`_    strip    sign-off, first     +59.4   0       +9.4     0         0    4,669     187.49 x 218.43
`macro_hold`_     strip    routed, extracted   +58.6   0       +11.0    0         0    4,705     187.49 x 218.43
`release_1_0`_    strip    sign-off            +59.4   0       +10.5    0         0    4,676     187.49 x 218.43
`area_by_cause`_  strip    routed, extracted   +47.9   0       +8.9     0              4,560     187.49 x 218.43
`release_1_1`_    base     sign-off            +50.6   0       +10.5    0         0    4,496     187.49 x 223.56
`release_1_1`_    strip    sign-off            +48.4   0       +10.6    0         0    4,531     187.49 x 218.43
`base_layers`_    base     sign-off            +52.8   0       +10.6    0         0    4,536     187.49 x 223.56
`base_layers`_    strip    sign-off            +60.4   0       +10.6    0         0    4,554     187.49 x 218.43
`metal_change`_   base     sign-off, failed    +41.9   0       +10.6    0         14   4,536     187.49 x 223.56
`metal_change`_   strip    sign-off, failed    +21.5   0       +10.6    0         16   4,554     187.49 x 218.43
`release_1_2`_    base     sign-off            +51.8   0       +10.6    0         0    4,536     187.49 x 223.56
`release_1_2`_    strip    sign-off            +26.3   0       +10.6    0         0    4,554     187.49 x 218.43
`correlation`_    base     routed, compared    +51.3   0       +10.6    0         0    4,567     187.49 x 223.56
`correlation`_    strip    routed, compared    +25.9   0       +10.6    0         0    4,582     187.49 x 218.43
`grade_1250`_     base     routed, first       +39.5   0       +10.5    0         0    4,612     187.49 x 223.56
`grade_1250`_     strip    routed, first       +26.4   0       +10.6    0         0    4,653     187.49 x 218.43
`grade_1250`_     base     routed, second      +42.0   0       +10.5    0         0    4,599     187.49 x 223.56
`grade_1250`_     strip    routed, second      +44.5   0       +10.6    0         0    4,624     187.49 x 218.43
`grade_1250`_     base     routed, third       +23.5   0       +10.6    0         0    4,570     187.49 x 223.56
`grade_1250`_     strip    routed, third       +28.3   0       +10.6    0         0    4,607     187.49 x 218.43
`grade_1250`_     strip    routed, fourth      +28.4   0       +10.6    0         0    4,603     187.49 x 218.43
`grade_1250`_     base     sign-off            +24.0   0       +10.5    0         0    4,539     187.49 x 223.56
`grade_1250`_     strip    sign-off, fourth    +28.1   0       +8.6     0         0    4,574     187.49 x 218.43
`grade_1250`_     strip    sign-off            +24.5   0       +10.6    0         0    4,575     187.49 x 218.43
`release_1_3`_    base     sign-off, 1.25 GHz  +24.0   0       +10.5    0         0    4,539     187.49 x 223.56
`release_1_3`_    strip    sign-off, 1.25 GHz  +24.5   0       +10.6    0         0    4,575     187.49 x 218.43
`slvt_1250`_      base     census, 1.3 layout  +23.5   0       +10.6    0         0    4,570     187.49 x 223.56
`slvt_1250`_      strip    census, 1.3 layout  +23.8   0       +10.6    0         0    4,607     187.49 x 218.43
`recovery_1250`_  base     recovered, first    +20.1   0       +10.6    0         0    4,570     187.49 x 223.56
`recovery_1250`_  strip    recovered, first    +19.9   0       +10.6    0         0    4,607     187.49 x 218.43
`recovery_1250`_  base     sign-off, 1.4       +20.4   0       +10.6    0         0    4,570     187.49 x 223.56
`recovery_1250`_  strip    sign-off, 1.4       +20.6   0       +10.5    0         0    4,607     187.49 x 218.43
`release_1_4`_    base     release, failed     +20.4   0       +10.6    0         0    4,570     187.49 x 223.56
`release_1_4`_    strip    release, failed     +20.6   0       +10.5    0         0    4,604     187.49 x 218.43
`release_1_4`_    base     sign-off, 1.25 GHz  +20.4   0       +10.6    0         0    4,570     187.49 x 223.56
`release_1_4`_    strip    sign-off, 1.25 GHz  +20.6   0       +10.5    0         0    4,604     187.49 x 218.43
`narrow_place`_   narrow   global placement    +70.1   0       +1.3     0.100     --   4,417     95.85 x 443.34
`narrow_place`_   narrow   clock tree, trial   +29.0   0       +2.4     --        --   4,612     95.85 x 443.34
`narrow_route`_   narrow   routed, first       +59.4   0       +10.6    0         0    4,620     95.85 x 443.34
`narrow_route`_   narrow   routed, second      +51.0   0       +10.2    0         0    4,632     95.85 x 443.34
`narrow_route`_   narrow   routed, third       +45.2   0       +10.6    0         0    4,625     95.85 x 443.34
`narrow_route`_   narrow   routed, fourth      +53.0   0       +10.6    0         0    4,634     95.85 x 443.34
`narrow_route`_   narrow   routed, fifth       +75.1   0       +10.4    0         0    4,633     95.85 x 443.34
`narrow_route`_   narrow   routed, sixth       +49.9   0       +10.5    0         0    4,624     95.85 x 443.34
`narrow_route`_   narrow   routed, final       +54.9   0       +10.6    0         0    4,633     95.85 x 443.34
`narrow_route`_   narrow   sign-off            +54.9   0       +10.4    0         0    4,593     95.85 x 443.34
`release_1_5`_    narrow   sign-off, release   +54.9   0       +10.4    0         0    4,593     95.85 x 443.34
`relayout_1_6`_   strip    global route        -31.4           +2.6               --
`relayout_1_6`_   strip    global route        -14.0                              --
`relayout_1_6`_   strip    global route        +3.1                               --
`relayout_1_6`_   base     routed, final       +49.1   0       +10.6    0         0    4,534     187.49 x 223.56
`relayout_1_6`_   strip    routed, final       +36.4   0       +10.6    0         0    4,547     187.49 x 218.43
`relayout_1_6`_   base     routed, 1.25 GHz    +20.5   0       +10.5    0         0    4,527     187.49 x 223.56
`relayout_1_6`_   strip    routed, 1.25 GHz    +20.5   0       +10.5    0         0    4,536     187.49 x 218.43
`relayout_1_6`_   narrow   routed, final       +58.4   0       +10.6    0         0    4,584     95.85 x 443.34
`release_1_6`_    base     sign-off, release   +53.6   0       +10.6    0         0    4,502     187.49 x 223.56
`release_1_6`_    strip    sign-off, release   +42.0   0       +10.6    0         0    4,519     187.49 x 218.43
`release_1_6`_    base     release, 1.25 GHz   +20.4   0       +10.5    0         0    4,495     187.49 x 223.56
`release_1_6`_    strip    release, 1.25 GHz   +20.4   0       +10.5    0         0    4,507     187.49 x 218.43
`release_1_6`_    narrow   sign-off, release   +61.8   0       +10.6    0         0    4,544     95.85 x 443.34
`data_guard`_     base     routed, final       +49.1   0       +10.6    0         0    4,534     187.49 x 223.56
`data_guard`_     strip    routed, final       +36.4   0       +10.6    0         0    4,549     187.49 x 218.43
`data_guard`_     base     routed, 1.25 GHz    +20.5   0       +10.5    0         0    4,528     187.49 x 223.56
`data_guard`_     strip    routed, 1.25 GHz    +20.5   0       +10.5    0         0    4,539     187.49 x 218.43
`release_1_7`_    base     sign-off, release   +53.6   0       +10.6    0         0    4,503     187.49 x 223.56
`release_1_7`_    strip    sign-off, release   +42.0   0       +10.6    0         0    4,520     187.49 x 218.43
`release_1_7`_    base     release, 1.25 GHz   +20.4   0       +10.5    0         0    4,496     187.49 x 223.56
`release_1_7`_    strip    release, 1.25 GHz   +20.4   0       +10.5    0         0    4,511     187.49 x 218.43
================  =======  ==================  ======  ======  =======  ========  ===  ========  ===============

The runs down to `hold_scan`_ take the synthesis of the RTL with the
two-word staging register at ``NEAR_BYTES`` = 192 (22,103 cells, 4,085
registers). The runs from `signoff_2`_ on take the mixed-traffic RTL with the
four-word staging register, at the same depth (25,892 cells, 4,624
registers), laid out at 8 threads. Up to global placement, hold is read with
ideal clocks and before any hold repair. From the clock tree on, clocks are
propagated, hold is the worst of both modes at the fast corner, and routed
rows use the parasitics that the flow extracts. Overflow is then the count of
gcell edges short of tracks, and DRC the router's count. Sign-off rows give
the sign-off run's own figures, with its own extraction and the kit's DRC
deck. The failed sign-off rows are the runs that failed the ``rtl`` check,
on an earlier outline and before the staging register's fix for it. The outline rows derive the
outline that is proposed for locking from the routed layouts above. The rows
marked old give the outline of the previous netlist, which the record now
replaces. Overflow is left blank where the run did not report it. From
`clock_trans`_ on, the routed rows read the parasitics of the same
extraction as sign-off, so their slack is sign-off's. The first pair of
`clock_trans`_ rows is the first run with the rebuilt macro clock branches,
which failed the clock transition limit at the top buffers' outputs, and the
second pair the run whose leaner tree left the routed utilization outside
its window. The first pair of `macro_hold`_ rows are the layouts of the
first release run. Release 1.0 takes that base, and the revision of the last
`macro_hold`_ row, whose last hold repair aims at 11 ps; the row marked first
is the first release run's revision. The `area_by_cause`_ row is the
first run with the last hold round at the fast corner alone, whose round
put weak hold buffers in front of SRAM inputs that the two-corner session
after it resized. The `release_1_1`_ rows are the area-recovered layouts of
Release 1.1, whose sign-off area counts cells without taps (4,528 and
4,560 um2 with them). The `base_layers`_ rows are the base layers with
297 spare cells, on the Release 1.1 RTL, built from the netlist of record.
The `metal_change`_ rows are the change of Release 1.2 made in metal on
them by the first, special-wiring route, whose DRC column counts the
routing check's spacing markers; the `release_1_2`_ rows are the same
change routed by the layout tool, in the release run.
The `correlation`_ rows time
the `release_1_2`_ layouts with the flow's final report, one corner a
session. The `grade_1250`_ rows are the 1.25 GHz grade (core period 0.800
ns) from its own synthesis, on Release 1.2's outline, rows, macros and pins:
the first with the flow of Release 1.2 (revision over its utilization
ceiling), the second with threshold-voltage swaps ahead of a full setup
repair, the third with the swaps ahead of a repair of the failing paths
alone, the fourth with the revision's SRAM clock branches trimmed finer;
its sign-off rows are the committed layouts, whose revision also carries the
input-port hold stages. The record `liberty_setup_1250`_ covers the grade's
base views. The `release_1_3`_ rows are the 1.25 GHz grade in the release
run of Release 1.3, whose 1.125 GHz layouts are Release 1.2's, rebuilt with
the checksums of its record. The record `liberty_hold`_
covers the hand-off views of the same layouts, and the record
`bench_additions`_ the tests added to the bench after Release 1.2, run on
the `release_1_2`_ layouts. The narrow rows are the derivative
``mataro_hb_narrow`` of Release 1.5, from its own netlist of record (26,371
cells): its placement with ideal clocks, the final clock tree at placement,
the seven routed runs of the record `narrow_route`_ in order, and its
sign-off run with ``--record``, which the record `narrow_closure`_ gives in
full, and the `release_1_5`_ row its release run. The record `transitions`_ compares the
flow's transitions with sign-off's on the 1.25 GHz layouts and on the
derivative.
The `relayout_1_6`_ rows are the layouts of Release 1.6, from netlists of
record of its changed RTL (25,736 cells at 1.125 GHz, 25,375 at 1.25 GHz).
The three global-route rows are the 1.25 GHz revision with the flow of
Release 1.5, with its scan inputs buffered, and with the clock gates' lead
at placement; the routed rows are the five final layouts in the flow's own
final report, one corner a session. The `release_1_6`_ rows are the same
layouts in the release run's ``--release`` sign-off, whose area counts
cells without taps.
The `data_guard`_ rows are the four grade layouts of Release 1.7, with the
guard stage on the extracted layout, in the flow's own final report; the
derivative's layout is unchanged. The `release_1_7`_ rows are the same
layouts in the release run's ``--release`` sign-off, whose area counts cells
without taps. The record `liberty_base_ss`_ covers the Liberty check's miss
on the 1.125 GHz base's SS view of Release 1.7 and the attempts to mend it.

.. _grid_mesh: grid_mesh.rst
.. _placement_1: placement_1.rst
.. _vt_flavours: vt_flavours.rst
.. _clock_tree_1: clock_tree_1.rst
.. _routing_1: routing_1.rst
.. _signoff_1: signoff_1.rst
.. _outline: outline.rst
.. _hold_scan: hold_scan.rst
.. _signoff_2: signoff_2.rst
.. _paths_2: paths_2.rst
.. _base_rebuild: base_rebuild.rst
.. _clock_trans: clock_transition.rst
.. _macro_hold: macro_hold.rst
.. _liberty_hold: liberty_hold.rst
.. _release_1_0: release_1_0.rst
.. _area_by_cause: area_by_cause.rst
.. _release_1_1: release_1_1.rst
.. _base_layers: base_layers.rst
.. _metal_change: metal_change.rst
.. _release_1_2: release_1_2.rst
.. _bench_additions: bench_additions.rst
.. _correlation: correlation.rst
.. _grade_1250: grade_1250.rst
.. _liberty_setup_1250: liberty_setup_1250.rst
.. _release_1_3: release_1_3.rst
.. _slvt_1250: slvt_1250.rst
.. _recovery_1250: leakage_recovery_1250.rst
.. _release_1_4: release_1_4.rst
.. _narrow_place: narrow_placement.rst
.. _narrow_route: narrow_routing.rst
.. _transitions: transition_reading.rst
.. _narrow_closure: narrow_closure.rst
.. _release_1_5: release_1_5.rst
.. _relayout_1_6: relayout_1_6.rst
.. _release_1_6: release_1_6.rst
.. _data_guard: data_guard.rst
.. _release_1_7: release_1_7.rst
.. _liberty_base_ss: liberty_base_ss.rst
