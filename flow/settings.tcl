# SPEED GRADE
# From the Makefile's GRADE: 1125 (Release 1.2) or 1250
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_2048x39
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set threads 8
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 2.16                ;# die edge to core, 8 rows
set macro_grid_y 0.048              ;# M4 pitch, so the macro pins sit on tracks
set channel_width 5.0               ;# pin-escape channel between facing macros
set macro_back_gap 0.072            ;# M4 spacing to a wide shape, between the obstructions of macros back to back
set halo_bottom 1.08                ;# rows start this far below the macro row
set target_utilization 0.495
set routed_growth 1.115             ;# cell area from the scanned netlist to the routed layout
set band_density_limit {base 0.60 strip 0.70}
set strip_share 0.10
# The band's rows are fixed since the outline was locked at RTL freeze (Release 1.1), whatever the
# netlist's area, so that both grades keep the outline, rows, macro places and pins of the release.
set band_rows 190
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set channel_rows 2                  ;# rows at the top and halfway up each channel, for the macro clock buffers
set channel_row_margin 0.27         ;# from the channel rows to the macro edges

# PINS
set pin_layer_side M4               ;# west and east edges
set pin_layer_south M5
set pin_margin 2.0                  ;# keep pins this far from the band's corners

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.2}   ;# a VDD and a VSS strap in every channel
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set mesh_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set cut_pitch_m5_m8 0.114           ;# V6 needs 0.078 and V8 0.114, the stack takes the larger
set cut_pitch_m8_m9 0.114
set stack_rows_m5_m8 4              ;# rows of cuts, for the deck's 0.64 um limit on the height of an M6 shape

# SCAN
set scan_chains 8
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set sync_first_stage {sync_meta}   ;# register name of a synchronizer's first stage
set scan_en_fanout 24
set clock_gate_pattern ICG*
set clock_gate_test_pin SE
set scan_en_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_branch_buffer BUFx2_ASAP7_75t_L
set scan_branch_length 20          ;# um from a driver that also feeds logic, beyond which a scan input gets a buffer
set scan_inverter INVx2_ASAP7_75t_L

# PLACEMENT
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}   ;# LVT is the base flavour, SLVT goes in by slack
# The kit's hold buffers give 1.6 times the delay per area of a BUFx2 at FF, and 2.3 times that of
# a BUFx4. They are freed for hold repair alone.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Port buffers are the smallest of the base flavour. A faster one only adds hold delay on the
# token inputs, whose setup has over 400 ps to spare.
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set staging_pins {u_stage*/D}       ;# ends of the read path from the banks
set bank_read_registers {g_bank*read_data* g_bank*read_poison*}

# SPARE CELLS
# About one percent of the placed cells, in clusters on a grid over the band and beside the units
# that late changes most often touch. Each cluster ties its inputs through its own tie cells.
set spare_grid {7 3}                ;# columns and rows of clusters over the band
set spare_units {csr u_csr inj_ctl u_inj_ctl err_count u_err_count copy_seq u_copy_seq out u_out stage u_stage}
set spare_cells {
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_search_rows 6             ;# rows above and below the aim searched for a free stretch

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20               ;# ps, the tree's own
# Aim at the register clock pins, three quarters of the 60 ps clock-path limit. The rest is left for
# the routed wires and the other corners. At the libraries' own pace of 32.6 ps the tree took 609
# BUFx16f at its leaves and 2.5 points of utilization.
set clock_leaf_slew 45
set clock_wire_layer M5
set channel_mouth_buffer BUFx16f_ASAP7_75t_L
set channel_mouth_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set channel_trunk_buffer BUFx16f_ASAP7_75t_L
set channel_top_buffer BUFx16f_ASAP7_75t_L
set channel_middle_buffer BUFx12f_ASAP7_75t_L
set channel_feed_buffer BUFx16f_ASAP7_75t_L
set macro_clock_lead 40             ;# macro clock pins ahead of the mean flop, ps
set macro_clock_window 6            ;# accepted error on that lead, ps
# The 1.25 GHz grade keeps the lead at SS in its band of 35 to 39 ps. The base's tree, built as for
# Release 1.2, puts it at 36 ps once routed. The revision's flop tree is faster, its strongest mouth
# buffers left one channel 5 ps late, and the routed lead came to 33 ps, so the revision's branches
# are trimmed finer: within 3 ps of the aim (which adds a second delay buffer behind the root), with
# mouth buffers in finer steps, and with a slower middle buffer in each channel, so that the weakest
# mouth does not bound the trim from below (run records The 1.25 GHz grade and Layouts of Release 1.6).
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
if {$grade == 1250 && $variant eq "strip"} {
  # BUFx4f, weaker still, left the lower wire of channel 0 at 64 ps at SS, over the 60 ps clock-path limit.
  set channel_mouth_buffers {BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set channel_middle_buffer BUFx8_ASAP7_75t_L
  set macro_clock_lead 39
  set macro_clock_window 3
}
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_root_delays 6             ;# most buffers behind the root, to hold the flops back for the macros

# PLACEMENT
# The 1.25 GHz grade's clock-gate enables meet the tree's lead only if placement sees it (flow/5_place.tcl)
set clock_gate_lead [expr {$grade == 1250 ? 100 : 0}]

# REPAIR
set setup_margin 15
# The 1.25 GHz grade buys speed first with threshold voltage, which costs no area: each setup repair
# first swaps cells to a faster flavour alone, and only then may size and buffer.
set vt_first [expr {$grade == 1250}]
set hold_margin 2
# Hold aim of the repair round on the extracted layout, at the fast corner alone. Sign-off must
# keep 10 ps, and the round's own route moved a macro input by 0.2 ps once extracted.
set eco_hold_margin 10.5
set port_view_margin 35             ;# ps beyond its budget that a port path keeps on the routed layout
set hold_round_max_slew 145         ;# ps at the fast corner, for the slow corner's 320
# Repair on extracted wires holds every data pin to 290 ps at SS by the flow's own reading, which
# sign-off's equals on the same layout, and leaves 30 ps of the 320 ps limit to the route and
# extraction. The kit gives the SIMPLE cells' outputs 4000 ps and the macro inputs no limit, so
# neither would be held without it. A macro input is read in the macro's own measure, 20% to 80% of
# the swing, where the cells measure 10% to 90%, so its guard is scaled by 0.75 (run record
# Transitions read by the flow and by sign-off, section Guard for a repair stage).
set data_slew_guard 290
set macro_measure 0.75
set macro_slew_guard [expr {$data_slew_guard * $macro_measure}]
set macro_guarded_pins {we_in ce_in addr_in wd_in}   ;# the macro's data inputs; clk is a clock path
set data_slew_guard_early 0         ;# 1: data pins guarded from the clock tree on

# ROUTING
set route_adjustment 0.10
set route_iterations 64
set route_setup_gate 10             ;# ps of setup and hold miss that the detailed route may start with
set route_hold_gate 5

# FINISH
set fill_masters {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set mesh_rc {M8 8.4e-3 M9 8.9e-3}   ;# the platform gives the mesh layers no resistance

# NARROW DERIVATIVE
# mataro_hb_narrow lays the 1.125 GHz block out for a slot at most 100 um wide: the banks stand in two
# rows of four, north and south of the band, and the band is about as high as the core is wide.
if {$variant eq "narrow"} {
  set die_width_limit 100.0
  set band_rows 382                  ;# the outline of Release 1.5, fixed once released
  set north_banks {0 1 4 5}          ;# west to east
  set south_banks {2 3 6 7}
  # The macro is not a whole number of M4 pitches high, so the mirrored south row sits a third of a
  # pitch past the north row's grid to keep its pins on the tracks.
  set south_macro_offset 0.032
  set halo_band 1.08                 ;# from the band's rows to either macro row
  set band_density_limit {narrow 0.60}
  set spare_grid {3 7}
  set clock_column 0                 ;# channel column above the clk pin, west one
  set trunk_buffer BUFx16f_ASAP7_75t_L
  # The routed branches trail their placement estimate by about 34 ps and the flops by about 14, at
  # SS and FF alike, and the lead must keep 10 ps at FF, where it is about a fifth of that at SS.
  # One delay buffer behind the root is the most that the 350 ps insertion cap leaves room for, so
  # that buffer is a slower one, and the branch buffers in the channels, which drive the long
  # channel wires and the 25 fF macro clock pins, are SLVT (run record Clock tree of the narrow
  # derivative, routed).
  set macro_clock_lead 70
  set clock_root_delays 1
  set clock_delay_buffer BUFx12_ASAP7_75t_L
  set channel_middle_buffer BUFx16f_ASAP7_75t_SL
  # A BUFx8 mouth left 67 ps at a middle buffer's input once routed, over the 60 ps clock-path limit.
  set channel_mouth_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set channel_top_buffer BUFx16f_ASAP7_75t_SL
  set data_slew_guard_early 1
}
