# Spare cells for changes in metal alone. Sourced by the placement stage after the first global
# placement, before the scan chains are stitched, so that the spare flops join the chains.

# AIMS
# A grid over the band, then one cluster beside the registers of each listed unit.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set band_llx [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set band_urx [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set band_lly [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set band_ury [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]

set aims {}
lassign $spare_grid columns grid_rows
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$band_llx + ($column + 0.5) * ($band_urx - $band_llx) / $columns}]
    set y [expr {$band_lly + ($grid_row + 0.5) * ($band_ury - $band_lly) / $grid_rows}]
    lappend aims [format "g%d%d" $column $grid_row] [expr {round($x)}] [expr {round($y)}]
  }
}
foreach {name prefix} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "spare cells: no registers of $prefix"
  }
  lappend aims $name [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
}

# FREE STRETCHES
# Only fixed cells (taps and clusters already placed) take room now, since the logic is still
# spread by global placement and moves around the clusters later.
set cluster_width 0
foreach {role master} $spare_cells {
  incr cluster_width [[$db findMaster $master] getWidth]
}

proc stretch_free {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  foreach inst $::fixed_cells {
    set place [$inst getBBox]
    if {[$place yMin] == [$box yMin] && [$place xMin] < $x + $width && [$place xMax] > $x} {
      return 0
    }
  }
  return 1
}

set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend fixed_cells $inst
  }
}

proc free_place {aim_x aim_y width} {
  set site [[lindex $::rows 0] getSpacing]
  set by_distance [lsort -real -index 0 [lmap row $::rows {
    list [expr {abs([[$row getBBox] yMin] - $aim_y)}] $row
  }]]
  foreach entry [lrange $by_distance 0 [expr {2 * $::spare_search_rows}]] {
    set row [lindex $entry 1]
    set origin [[$row getBBox] xMin]
    set start [expr {$origin + round(($aim_x - $width / 2 - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {[stretch_free $row $x $width]} {
          return [list $row $x]
        }
      }
    }
  }
  error "spare cells: no free stretch near [ord::dbu_to_microns $aim_x] [ord::dbu_to_microns $aim_y]"
}

# CLUSTERS
set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
foreach {cluster aim_x aim_y} $aims {
  lassign [free_place $aim_x $aim_y $cluster_width] row x
  set y [[$row getBBox] yMin]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  set high [odb::dbNet_create $block "spare_${cluster}_high"]
  foreach {role master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed_cells $inst
    incr x [[$inst getMaster] getWidth]
    incr spare_count

    # Tie cells drive the cluster's inputs. A flop's data input is tied low, its clock is on the
    # core clock, and the scan stitch takes its scan pins.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tielo" && $pin eq "L"} {
        $iterm connect $low
      } elseif {$role eq "tiehi" && $pin eq "H"} {
        $iterm connect $high
      } elseif {$role eq "flop"} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "D"} {
          $iterm connect $low
        } elseif {$pin eq "QN"} {
          $iterm connect [odb::dbNet_create $block "spare_${cluster}_scan"]
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spare cells: cluster %s at %.2f %.2f" $cluster [ord::dbu_to_microns [lindex [[$block findInst "spare_${cluster}_tielo"] getLocation] 0]] \
    [ord::dbu_to_microns $y]]
}
global_connect
puts "spare cells: [expr {[llength $aims] / 3}] clusters, $spare_count cells"
