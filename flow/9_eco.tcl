set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads
set eco_hold_margin [dict get $eco_hold_margin $::env(VARIANT)]

set layout_in $out/8_finish.odb
set clock_tree_built 1
source $flow_dir/timing_setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/channel_blockages.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
read_spef $out/8_finish.spef
set block [ord::get_db_block]
write_figures $out/8_finish_figures.txt
write_path_reports $out/8_finish

# VIOLATIONS
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all -line {VIOLATED} $electrical]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations on the extracted layout" $setup $hold $limits]

# REPAIR ROUND
# Cells keep their places unless the repair adds or sizes them, and fill goes back before the
# route. Wires of every net whose pins were added, resized or moved are taken out, and the router
# lays them again.
if {$setup < 0 || $hold < $eco_hold_margin || $limits > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  block_channel_rows
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  filler_placement $fill_masters
  global_connect
  set touched 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr touched
        }
      }
    }
  }
  puts "eco: wires of $touched nets taken out"
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/9_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  check_placement -verbose
}

# Netlist readers refuse a net that shares an instance's name.
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]]} {
    error "net [$net getName] has the name of an instance"
  }
}

write_db $out/9_eco.odb
write_def $out/final.def
write_verilog $out/final.v
