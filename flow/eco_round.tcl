# REPAIR ROUND
# Cells keep their places unless the repair adds or sizes them, and fill goes back before the
# route. Wires of every net whose pins were added, resized or moved are taken out, and the router
# lays them again.
proc eco_round {drc_report repairs} {
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  block_channel_rows
  global_route -start_incremental
  uplevel 1 $repairs
  set unlocked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage [$::block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  filler_placement $::fill_masters
  global_connect
  set touched 0
  foreach inst [$::block getInsts] {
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
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::route_iterations -verbose 1
  check_placement -verbose
}

# Netlist readers refuse a net that shares an instance's name.
proc check_net_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  foreach net [$::block getNets] {
    if {[dict exists $names [$net getName]]} {
      error "net [$net getName] has the name of an instance"
    }
  }
}
