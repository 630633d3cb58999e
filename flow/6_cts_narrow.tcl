set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

set layout_in $out/5_place.odb
set clock_tree_built 0
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
source $out/floorplan.tcl

# CHANNEL ROWS
set stream [open $out/channel_rows.txt]
set channel_rows {}
while {[gets $stream line] >= 0} {
  set words [split $line]
  if {[lindex $words 0] eq "row"} {
    lassign $words kind name site x y orient count spacing
    set site [[[$db findMaster $tap_master] getLib] findSite $site]
    lappend channel_rows [odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing]
  } else {
    lassign $words kind name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
close $stream

proc rows_of {channel} {
  set rows [lmap row $::channel_rows {expr {[string match "channel_${channel}_*" [$row getName]] ? $row : [continue]}}]
  lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows
}

# Places a buffer in the middle of a channel row, or at a point of the band for the legalizer
proc place_buffer {name master_name row {point {}}} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$row ne ""} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$row getSiteCount] - [$master getWidth] / $site) / 2 * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  } else {
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc channel_centre {channel} {
  set box [[lindex [rows_of $channel] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# MACRO CLOCK PINS
# The macro clock pins come off the clock net while the tree is built, or the builder would balance
# them with the flops. Each channel gets its own branch afterwards, 40 ps ahead of the flops.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
foreach bank $banks {
  [[lindex $bank 1] findITerm clk] disconnect
}

# CLOCK TREE
# The flop tree is built from the port as for the base. The trunk then goes in between the port and
# the tree's root.
# The tree is built as if the clock entered at the middle of the band, where the trunk delivers it:
# built from the pin's own place, below the south macro row, its top levels would only carry the
# clock across the macros. The pin goes back to its place once the tree stands.
set port_net [[$block findBTerm clk] getNet]
lassign $core_area core_llx core_lly core_urx core_ury
set centre_x [expr {($core_llx + $core_urx) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
place_pin -pin_name clk -layer $pin_layer_south -location [list $centre_x $centre_y] -pin_size {0.024 0.24}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew $clock_leaf_slew]
set roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $roots] != 1} {
  error "expected one root of the flop tree on the clock port's net, found [llength $roots]"
}
set root [lindex $roots 0]
lassign [$root getLocation] built_x built_y
puts "clock tree: root [$root getName] built at [ord::dbu_to_microns $built_x] [ord::dbu_to_microns $built_y]"
set stream [open $out/pins.tcl]
foreach line [split [read $stream] \n] {
  if {[string match "place_pin -pin_name {clk} *" $line]} {
    eval $line
  }
}
close $stream

# TRUNK
# clk stands under the south channel of the clock column. The port's driver meets the clock
# transition limit only into about 14 fF, and no cell can stand over a macro, so the trunk climbs
# the channel on three buffers: beside the pin, halfway up, and at the mouth in the band's lowest
# rows. The mouth drives the root of the flop tree and the feed of the macro branches, both at the
# middle of the band, so that the four channels hang on the feed at equal distances.
set trunk_rows [rows_of s$clock_column]
set trunk_x [channel_centre s$clock_column]
set band_bottom_dbu [ord::microns_to_dbu $band_bottom]
set band_top_dbu [ord::microns_to_dbu $band_top]
set centre_x [ord::microns_to_dbu $centre_x]
set centre_y [ord::microns_to_dbu $centre_y]
set trunk_bottom [place_buffer channel_clock_trunk_bottom $trunk_buffer [lindex $trunk_rows 0]]
set trunk_middle [place_buffer channel_clock_trunk_middle $trunk_buffer [lindex $trunk_rows 2]]
set trunk_mouth [place_buffer channel_clock_trunk_mouth $trunk_buffer "" [list $trunk_x $band_bottom_dbu]]
set feeds [dict create]
foreach side {n s} offset {0 270} {
  dict set feeds $side [place_buffer channel_clock_feed_$side $channel_feed_buffer "" \
    [list [expr {$centre_x - [ord::microns_to_dbu 1.5]}] [expr {$centre_y + $offset}]]]
}
$root setLocation [expr {$centre_x + [ord::microns_to_dbu 1.5]}] $centre_y
$root setPlacementStatus PLACED

[$root findITerm A] disconnect
[$trunk_bottom findITerm A] connect $port_net
set trunk_lower [clock_net channel_clock_trunk_lower]
[$trunk_bottom findITerm Y] connect $trunk_lower
[$trunk_middle findITerm A] connect $trunk_lower
set trunk_upper [clock_net channel_clock_trunk_upper]
[$trunk_middle findITerm Y] connect $trunk_upper
[$trunk_mouth findITerm A] connect $trunk_upper
set band_net [clock_net channel_clock_band]
[$trunk_mouth findITerm Y] connect $band_net
[$root findITerm A] connect $band_net
create_ndr -name channel_clock -width *2 -spacing *2
foreach net {channel_clock_trunk_lower channel_clock_trunk_upper channel_clock_band} {
  assign_ndr -ndr channel_clock -net $net
}

# One feed for each row's two mouths: a single feed for all four read 63 ps at the mouths once
# routed, over the 60 ps clock-path limit.
set feed_nets [dict create]
dict for {side feed} $feeds {
  [$feed findITerm A] connect $band_net
  set net [clock_net channel_clock_feed_${side}_out]
  [$feed findITerm Y] connect $net
  assign_ndr -ndr channel_clock -net [$net getName]
  dict set feed_nets $side $net
}

# CHANNEL BRANCHES
# Each channel's two banks are fed from the band: a buffer at its mouth in the band drives one
# halfway along the channel, which drives one at the level of the clock pins. The north row's pins
# are at the top of its channels, the mirrored south row's at the bottom. In the clock column's
# south channel the branch shares the rows with the trunk, the trunk taking the rows nearer the pin.
set branches {}
foreach side {n s} side_banks [list $north_banks $south_banks] {
  foreach column {0 1} {
    set channel $side$column
    set rows [rows_of $channel]
    set west [lindex $banks [lindex $side_banks [expr {2 * $column}]] 1]
    set east [lindex $banks [lindex $side_banks [expr {2 * $column + 1}]] 1]
    if {$side eq "n"} {
      set end_row [lindex $rows end]
      set middle_row [lindex $rows 1]
      set mouth_y [expr {$band_top_dbu - [ord::microns_to_dbu 1.5]}]
    } else {
      set end_row [lindex $rows 1]
      set middle_row [lindex $rows 3]
      set mouth_y [expr {$band_bottom_dbu + [ord::microns_to_dbu 1.5]}]
    }
    set middle [place_buffer "channel_clock_${channel}_middle" $channel_middle_buffer $middle_row]
    set mouth [place_buffer "channel_clock_${channel}_mouth" $channel_mouth_buffer "" \
      [list [channel_centre $channel] $mouth_y]]
    set outer_net [clock_net "channel_clock_${channel}_outer"]
    [$middle findITerm Y] connect $outer_net

    # Each macro clock pin takes 25 fF, so each gets a buffer of its own beside it: one buffer for
    # both pins left the routed branch 18 ps slower than the flops' tree at FF.
    foreach part {west east} bank [list $west $east] {
      set end [place_buffer "channel_clock_${channel}_end_$part" $channel_top_buffer $end_row]
      set box [$end_row getBBox]
      set width [[$end getMaster] getWidth]
      set step [expr {[[$end_row getSite] getWidth] * 4}]
      $end setPlacementStatus PLACED
      $end setLocation [expr {$part eq "west" ? [$box xMin] + $step : [$box xMax] - $step - $width}] [$box yMin]
      $end setPlacementStatus FIRM
      set pins_net [clock_net "channel_clock_${channel}_${part}_pin"]
      [$end findITerm Y] connect $pins_net
      [$bank findITerm clk] connect $pins_net
      [$end findITerm A] connect $outer_net
    }
    set inner_net [clock_net "channel_clock_${channel}_inner"]
    [$mouth findITerm Y] connect $inner_net
    [$middle findITerm A] connect $inner_net
    [$mouth findITerm A] connect [dict get $feed_nets $side]
    foreach net [list $outer_net $inner_net] {
      assign_ndr -ndr channel_clock -net [$net getName]
    }
    lappend branches [list $channel $mouth $west $east]
  }
}

# The macro rows keep their blockages apart from the channel rows, whose free sites are blocked.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set spans [list [list [ord::microns_to_dbu $core_lly] $band_bottom_dbu] [list $band_top_dbu [ord::microns_to_dbu $core_ury]]]
foreach span $spans {
  lassign $span low high
  set y $low
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $channel_rows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    if {[$box yMin] > $y} {
      odb::dbBlockage_create $block [ord::microns_to_dbu $core_llx] $y [ord::microns_to_dbu $core_urx] [$box yMin]
    }
    set y [expr {max($y, [$box yMax])}]
  }
  if {$y < $high} {
    odb::dbBlockage_create $block [ord::microns_to_dbu $core_llx] $y [ord::microns_to_dbu $core_urx] $high
  }
}
block_channel_rows

# BRANCH TIMING
# Buffers behind the root of the flop tree hold the flops back until the macro pins lead them by
# about 40 ps, and the mouth buffer of each channel is sized to trim its own branch.
proc branch_arrival {branch} {
  lassign $branch channel mouth west east
  set late {}
  foreach bank [list $west $east] {
    lappend late [lindex [rise_arrival [get_pins "[$bank getName]/clk"] func_slow] 1]
  }
  tcl::mathfunc::max {*}$late
}

set root_x [expr {$centre_x + [ord::microns_to_dbu 1.5]}]
set root_y $centre_y
set clock_tree_built 1
read_modes
for {set delays 0} {1} {incr delays} {
  if {$delays > 0} {
    set tree_net [[$root findITerm Y] getNet]
    insert_buffer -buffer_cell $clock_delay_buffer -net [$tree_net getName] \
      -buffer_name clock_root_delay_$delays -net_name clock_root_late_$delays \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [expr {$root_y + 270 * $delays}]]]
  }
  estimate_parasitics -placement
  set mean [mean_flop_arrival core_clk func_slow]
  set target [expr {$mean - $macro_clock_lead}]
  set feeds {}
  foreach branch $branches {
    lassign $branch channel mouth
    set best {}
    foreach master $channel_mouth_buffers {
      $mouth swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {[branch_arrival $branch] - $target}]
      if {![llength $best] || abs($error) < abs([lindex $best 1])} {
        set best [list $master $error]
      }
    }
    $mouth swapMaster [$db findMaster [lindex $best 0]]
    lappend feeds [list $channel {*}$best]
  }
  set latest [tcl::mathfunc::max {*}[lmap feed $feeds {lindex $feed 2}]]
  puts [format "branch feed: %d delay buffers, mean flop %.1f ps, latest branch %+.1f ps from the aim" \
    $delays $mean $latest]
  if {$latest <= $macro_clock_window || $delays == $clock_root_delays} {
    break
  }
}
foreach feed $feeds {
  lassign $feed channel master error
  puts [format "branch feed: channel %s mouth %s, %+.1f ps from the aim" $channel $master $error]
  if {abs($error) > $macro_clock_window} {
    puts "branch feed: channel $channel misses the aim by more than $macro_clock_window ps"
  }
}
foreach inst [$block getInsts] {
  if {[string match channel_clock_* [$inst getName]] || [string match clock_root_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
write_figures $out/6_cts_tree.txt

# Transition and arrival at SS along the trunk and the branches, from the placement's wires
set stream [open $out/6_cts_trunk.txt w]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[string match channel_clock_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set pin [get_pins $inst/A]
  puts $stream [format "%s %s arrival %.1f slew %.1f" $inst [[[$block findInst $inst] getMaster] getName] \
    [lindex [rise_arrival $pin func_slow] 1] [get_property $pin slew_max_rise]]
}
foreach bank $banks {
  set pin [get_pins "[lindex $bank 0]/clk"]
  puts $stream [format "%s arrival %.1f slew %.1f" [lindex $bank 0] [lindex [rise_arrival $pin func_slow] 1] \
    [get_property $pin slew_max_rise]]
}
close $stream

source $flow_dir/cts_scan.tcl
