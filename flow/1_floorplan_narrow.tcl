set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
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
  --variant narrow --json $out/floorplan.json --tcl $out/floorplan.tcl >@ stdout
source $out/floorplan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROWS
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

set bank_places [dict create]
foreach {bank x y orient} $macro_places {
  set inst [lindex $macros $bank 1]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set bank_places $bank [list $x $y]
  puts "bank $bank [lindex $macros $bank 0] at $x $y $orient"
}

# The band keeps its rows. Each channel keeps two short rows halfway along it and two at the level
# of its macros' clock pins, which the clock tree stage fills with the buffers of the macro clock
# pins and, in the clock pin's column, of the trunk: no single wire of the channel's length meets
# the clock transition limit at its far end.
set clock_pin [[[$db findMaster $macro_master] findMTerm clk] getBBox]
set clock_pin_local [ord::dbu_to_microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
set macro_height [ord::dbu_to_microns [[$db findMaster $macro_master] getHeight]]
set north_y [lindex [dict get $bank_places [lindex $north_banks 0]] 1]
set south_y [lindex [dict get $bank_places [lindex $south_banks 0]] 1]
set north_pin_y [expr {$north_y + $clock_pin_local}]
set south_pin_y [expr {$south_y + $macro_height - $clock_pin_local}]
set groups [dict create \
  n [list [expr {($band_top + $north_pin_y) / 2}] $north_pin_y] \
  s [list [expr {($band_bottom + $south_pin_y) / 2}] $south_pin_y]]

set kept_rows {}
foreach row [$block getRows] {
  set row_y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$row_y >= $band_bottom - 0.001 && $row_y < $band_top - 0.001} {
    continue
  }
  dict for {side levels} $groups {
    foreach level $levels {
      if {$row_y <= $level && $row_y > $level - $channel_rows * $row_height} {
        lappend kept_rows [list $side $row_y [$row getOrient] [$row getSite]]
      }
    }
  }
  odb::dbRow_destroy $row
}

# CHANNEL ROWS
# Channels are named by row and column: n0 and n1 north, s0 and s1 south, west to east.
set macro_width [ord::dbu_to_microns [[$db findMaster $macro_master] getWidth]]
set site_dbu [ord::microns_to_dbu $site_width]
set core_llx [lindex $core_area 0]
foreach side {n s} banks [list $north_banks $south_banks] {
  foreach column {0 1} {
    set west_x [lindex [dict get $bank_places [lindex $banks [expr {2 * $column}]]] 0]
    set east_x [lindex [dict get $bank_places [lindex $banks [expr {2 * $column + 1}]]] 0]
    set west_edge [expr {$west_x + $macro_width + $channel_row_margin}]
    set east_edge [expr {$east_x - $channel_row_margin}]
    set first_site [expr {int(ceil(($west_edge - $core_llx) / $site_width - 1e-6))}]
    set sites [expr {int(floor(($east_edge - $core_llx) / $site_width + 1e-6)) - $first_site}]
    set row_x [ord::microns_to_dbu [expr {$core_llx + $first_site * $site_width}]]
    set index 0
    foreach kept $kept_rows {
      lassign $kept row_side row_y orient row_site
      if {$row_side ne $side} {
        continue
      }
      odb::dbRow_create $block "channel_$side${column}_$index" $row_site $row_x [ord::microns_to_dbu $row_y] \
        $orient HORIZONTAL $sites $site_dbu
      incr index
    }
  }
}
lassign $core_area core_llx core_lly core_urx core_ury
odb::dbBlockage_create $block [ord::microns_to_dbu $core_llx] [ord::microns_to_dbu $core_lly] \
  [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $band_bottom]
odb::dbBlockage_create $block [ord::microns_to_dbu $core_llx] [ord::microns_to_dbu $band_top] \
  [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $core_ury]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $out/1_floorplan.odb
