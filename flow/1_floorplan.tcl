set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set variant $::env(VARIANT)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $::env(NETLIST)
link_design mataro_hb

# CELL TABLE
set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $out/cells.txt w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $stream "master [$master getName] [ord::dbu_to_microns [$master getWidth]]\
      [ord::dbu_to_microns [$master getHeight]] [$master getType]"
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $stream "count $master $count"
}
close $stream

# OUTLINE
exec python3 $flow_dir/floorplan.py --settings $flow_dir/settings.tcl --cells $out/cells.txt \
  --variant $variant --json $out/floorplan.json --tcl $out/floorplan.tcl >@ stdout
source $out/floorplan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 instances of $macro_master, found [llength $macros]"
}
set macros [lsort -dictionary -index 0 $macros]

foreach {bank x y orient} $macro_places {
  set inst [lindex $macros $bank 1]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "bank $bank [lindex $macros $bank 0] at $x $y $orient"
}

# Rows stay in the band only, so the macro row and its channels take no cells. Two short rows at
# the top of each channel, and two halfway up, get their rails from the grid stage and come back at
# the clock tree, for the buffers of the macro clock pins: the pins lie 165 um up the channels, and
# no single wire of that length meets the clock transition limit at its far end.
set macro_y [lindex $macro_places 2]
set clock_pin [[[$db findMaster $macro_master] findMTerm clk] getBBox]
set clock_pin_y [expr {$macro_y + [ord::dbu_to_microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]}]
set middle_y [expr {($band_top + $clock_pin_y) / 2}]
set kept_rows {}
foreach row [$block getRows] {
  set row_y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$row_y < $band_top - 0.001} {
    continue
  }
  foreach group_y [list $middle_y $clock_pin_y] {
    if {$row_y <= $group_y && $row_y > $group_y - $channel_rows * $row_height} {
      lappend kept_rows [list $row_y [$row getOrient] [$row getSite]]
    }
  }
  odb::dbRow_destroy $row
}

# CHANNEL ROWS
set macro_width [ord::dbu_to_microns [[$db findMaster $macro_master] getWidth]]
set site_dbu [ord::microns_to_dbu $site_width]
set core_llx [lindex $core_area 0]
foreach {west_bank east_bank} {0 1 2 3 4 5 6 7} {
  set channel [expr {$west_bank / 2}]
  set west_edge [expr {[lindex $macro_places [expr {4 * $west_bank + 1}]] + $macro_width + $channel_row_margin}]
  set east_edge [expr {[lindex $macro_places [expr {4 * $east_bank + 1}]] - $channel_row_margin}]
  set first_site [expr {int(ceil(($west_edge - $core_llx) / $site_width - 1e-6))}]
  set sites [expr {int(floor(($east_edge - $core_llx) / $site_width + 1e-6)) - $first_site}]
  set row_x [ord::microns_to_dbu [expr {$core_llx + $first_site * $site_width}]]
  foreach kept $kept_rows {
    lassign $kept row_y orient row_site
    set index [llength [lsearch -all -glob [lmap row [$block getRows] {$row getName}] "channel_${channel}_*"]]
    odb::dbRow_create $block "channel_${channel}_$index" $row_site $row_x [ord::microns_to_dbu $row_y] \
      $orient HORIZONTAL $sites $site_dbu
  }
}
lassign $core_area core_llx core_lly core_urx core_ury
odb::dbBlockage_create $block [ord::microns_to_dbu $core_llx] [ord::microns_to_dbu $band_top] \
  [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $core_ury]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $out/1_floorplan.odb
