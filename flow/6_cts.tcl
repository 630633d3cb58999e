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

# MACRO CLOCK PINS
# The macro clock pins come off the clock net while the tree is built, or the builder would balance
# them with the flops. Each channel gets its own branch afterwards, 40 ps ahead of the flops.
set clock_net [[$block findBTerm clk] getNet]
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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_options $clock_max_skew $clock_leaf_slew]

# CHANNEL BRANCHES
# A buffer at the top of each channel drives the clock pins of its two banks. A buffer halfway up
# the channel drives it, and a buffer at the channel mouth drives that one, so that no wire of the
# branch runs more than half the channel.
set top_master [$db findMaster $channel_top_buffer]
set middle_master [$db findMaster $channel_middle_buffer]
set mouth_master [$db findMaster $channel_mouth_buffer]
set branches {}
for {set channel 0} {$channel < 4} {incr channel} {
  set west [lindex $banks [expr {2 * $channel}] 1]
  set east [lindex $banks [expr {2 * $channel + 1}] 1]
  set rows [lmap row $channel_rows {expr {[string match "channel_${channel}_*" [$row getName]] ? $row : [continue]}}]
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set split [expr {([[[lindex $rows 0] getBBox] yMin] + [[[lindex $rows end] getBBox] yMin]) / 2}]
  set lower_rows [lmap row $rows {expr {[[$row getBBox] yMin] < $split ? $row : [continue]}}]

  set buffers {}
  foreach {part master row} [list top $top_master [lindex $rows end] middle $middle_master [lindex $lower_rows end]] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$row getSiteCount] - [$master getWidth] / $site) / 2 * $site}]
    set inst [odb::dbInst_create $block $master "channel_clock_${channel}_$part"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict set buffers $part $inst
  }
  set top [dict get $buffers top]
  set middle [dict get $buffers middle]
  set centre [expr {[[$top getBBox] xMin] + [$top_master getWidth] / 2}]

  set pins_net [odb::dbNet_create $block "channel_clock_${channel}_pins"]
  $pins_net setSigType CLOCK
  [$top findITerm Y] connect $pins_net
  [$west findITerm clk] connect $pins_net
  [$east findITerm clk] connect $pins_net

  set upper_net [odb::dbNet_create $block "channel_clock_${channel}_upper"]
  $upper_net setSigType CLOCK
  [$middle findITerm Y] connect $upper_net
  [$top findITerm A] connect $upper_net

  set mouth [odb::dbInst_create $block $mouth_master "channel_clock_${channel}_mouth"]
  set band_row_y [expr {[[$west getBBox] yMin] - [ord::microns_to_dbu 1.5]}]
  $mouth setLocation [expr {$centre - [$mouth_master getWidth] / 2}] $band_row_y
  $mouth setPlacementStatus PLACED
  set lower_net [odb::dbNet_create $block "channel_clock_${channel}_lower"]
  $lower_net setSigType CLOCK
  [$mouth findITerm Y] connect $lower_net
  [$middle findITerm A] connect $lower_net
  lappend branches [list $channel $mouth $top $west $east]
}

# The macro row keeps its blockage apart from the channel rows, whose free sites are blocked.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set full [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
lassign $full core_llx band_top_dbu core_urx core_ury
set rows_low [tcl::mathfunc::min {*}[lmap row $channel_rows {[$row getBBox] yMin}]]
set rows_high [tcl::mathfunc::max {*}[lmap row $channel_rows {[$row getBBox] yMax}]]
odb::dbBlockage_create $block $core_llx $band_top_dbu $core_urx $rows_low
odb::dbBlockage_create $block $core_llx $rows_high $core_urx $core_ury
block_channel_rows

# FEED OF THE BRANCHES
# The branches hang on a trunk of their own from the clock pin, so that they do not load the flop
# tree. The trunk rises to a feed buffer at the top of the band, which drives the four mouths along
# it. Buffers behind the root of the flop tree then hold the flops back until the macro pins lead
# them by about 40 ps, and the mouth buffer of each channel is sized to trim its own branch.
proc branch_arrival {branch} {
  lassign $branch channel mouth top west east
  set late {}
  foreach bank [list $west $east] {
    lappend late [lindex [rise_arrival [get_pins "[$bank getName]/clk"] func_slow] 1]
  }
  tcl::mathfunc::max {*}$late
}

create_ndr -name channel_clock -width *2 -spacing *2
foreach branch $branches {
  foreach part {lower upper} {
    assign_ndr -ndr channel_clock -net "channel_clock_[lindex $branch 0]_$part"
  }
}

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
lassign [$root getLocation] root_x root_y
set trunk_root [odb::dbInst_create $block [$db findMaster $channel_trunk_buffer] channel_clock_root]
$trunk_root setLocation $root_x [expr {$root_y + [ord::microns_to_dbu $row_height]}]
$trunk_root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block channel_clock_trunk]
$trunk setSigType CLOCK
[$trunk_root findITerm A] connect $clock_net
[$trunk_root findITerm Y] connect $trunk

set feed_master [$db findMaster $channel_feed_buffer]
set feed [odb::dbInst_create $block $feed_master channel_clock_feed]
$feed setLocation $root_x [lindex [[lindex $branches 0 1] getLocation] 1]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $trunk
set band_net [odb::dbNet_create $block channel_clock_band]
$band_net setSigType CLOCK
[$feed findITerm Y] connect $band_net
foreach branch $branches {
  [[lindex $branch 1] findITerm A] connect $band_net
}

set clock_tree_built 1
read_modes
for {set delays 0} {1} {incr delays} {
  if {$delays > 0} {
    set tree_net [[$root findITerm Y] getNet]
    insert_buffer -buffer_cell $clock_delay_buffer -net [$tree_net getName] \
      -buffer_name clock_root_delay_$delays -net_name clock_root_late_$delays \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [expr {$root_y - 270 * $delays}]]]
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
  puts [format "branch feed: channel %d mouth %s, %+.1f ps from the aim" $channel $master $error]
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

source $flow_dir/cts_scan.tcl
