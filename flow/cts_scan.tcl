# SCAN CHAINS ALONG THE TREE
# Neighbours on different branches of the tree see the derates of both branches at hold, which at
# the fast corner outweigh the flop's clock-to-output. Each chain keeps its flops and ports and is
# stitched again so that neighbours share a clock leaf or the buffer above it. The revision takes
# the base's order, since its logic is frozen.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_path {inst} {
  set path {}
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL" && [$pin getNet] ne "NULL" && [set driver [driver_of [$pin getNet]]] ne "NULL"} {
    set path [linsert $path 0 [[$driver getInst] getName]]
    set pin [[$driver getInst] findITerm A]
    if {$pin eq "NULL"} {
      set pin [[$driver getInst] findITerm CLK]
    }
  }
  return $path
}

if {$::env(VARIANT) ne "strip"} {
  source $out/scan_chains.tcl
  set stream [open $out/scan_leaves.txt w]
  foreach chain $scan_chain_list {
    lassign $chain index names
    foreach name $names {
      puts $stream "$index $name [clock_path [$block findInst $name]]"
    }
  }
  close $stream
  exec python3 $flow_dir/scan_stitch.py --settings $flow_dir/settings.tcl --leaves $out/scan_leaves.txt \
    --tcl $out/scan_order.tcl >@ stdout
  set order $out/scan_order.tcl
} else {
  source [file join [file dirname $out] base scan_chains.tcl]
  set order [file join [file dirname $out] base scan_order.tcl]
}

# Each chain starts from the net of its old first scan input, and ends on the first buffer
# between its old last flop and the scan-out port. The walk back from the port stops at a net with
# other loads: repair may have hung the scan-out buffer on a functional inverter of the last
# flop's output, whose input must stay where it is.
set heads {}
set tails {}
foreach chain $scan_chain_list {
  lassign $chain index names
  dict set heads $index [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set pin NULL
  while {[set driver [driver_of $net]] ne "NULL" && [[$driver getMTerm] getName] ne "QN"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "NULL"} {
    error "scan: chain $index has no buffer of its own before scan_out\[$index\]"
  }
  dict set tails $index $pin
}
source $order
set released {}
foreach chain $scan_chain_list {
  lassign $chain index names
  set previous [dict get $heads $index]
  foreach name $names {
    set flop [$block findInst $name]
    set input [$flop findITerm SI]
    lappend released [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set tail [dict get $tails $index]
  $tail disconnect
  $tail connect $previous
}

# Buffers that drove nothing but a scan input go.
foreach net [lsort -unique $released] {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [driver_of $net] ne "NULL"} {
    set driver [[driver_of $net] getInst]
    set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    set input [$driver findITerm A]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter]) || $input eq "NULL"} {
      break
    }
    puts "scan: [$driver getName] ([[$driver getMaster] getName]) removed"
    set upstream [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# SCAN BRANCHES
# A scan input far from a driver that also feeds logic hangs the chain's wire on a functional path,
# which repair does not take off again. Such an input gets a buffer of its own beside the driver.
set branch_master [$db findMaster $scan_branch_buffer]
set scan_branches 0
foreach chain $scan_chain_list {
  lassign $chain index names
  foreach name $names {
    set flop [$block findInst $name]
    set input [$flop findITerm SI]
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] <= 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$flop getLocation] flop_x flop_y
    set length [ord::dbu_to_microns [expr {abs($driver_x - $flop_x) + abs($driver_y - $flop_y)}]]
    if {$length <= $scan_branch_length} {
      continue
    }
    set buffer [odb::dbInst_create $block $branch_master "scan_branch_buf_$scan_branches"]
    set branch_net [odb::dbNet_create $block "scan_branch_$scan_branches"]
    $input disconnect
    $input connect $branch_net
    [$buffer findITerm Y] connect $branch_net
    [$buffer findITerm A] connect $net
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    incr scan_branches
  }
}
global_connect
puts "scan: $scan_branches scan inputs over $scan_branch_length um from a driver with logic loads buffered"

# REPAIR
repair_design
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

write_db $out/6_cts.odb

# REPORTS
estimate_parasitics -placement
write_figures $out/6_cts_figures.txt
write_path_reports $out/6_cts
report_design_area
