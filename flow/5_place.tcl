set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set_thread_count $threads

read_db $out/4_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_sdc $::env(SDC)

# CLOCK GATES' LEAD
# Once the tree is built each clock gate is clocked ahead of the flops that it gates by the subtree
# under it, about 100 ps at SS on the 1.25 GHz grade, and its enable paths lose that time. Placement
# times ideal clocks, so the gates' clock pins are given that lead here.
proc lead_clock_gates {} {
  if {$::clock_gate_lead > 0} {
    set_clock_latency -$::clock_gate_lead [get_pins -of_objects [get_cells clockgate*] -filter "name == CLK"]
  }
}
lead_clock_gates
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density
source $flow_dir/spare_cells.tcl

# SCAN CHAINS
set stream [open $out/scan_places.txt w]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set kind flop
  } elseif {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    set kind gate
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $stream "$kind [$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]\
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
close $stream
# The revision keeps the base netlist, so it takes the base's chains and scan-enable tree as they are.
if {$::env(VARIANT) ne "strip"} {
  exec python3 $flow_dir/scan_stitch.py --settings $flow_dir/settings.tcl --places $out/scan_places.txt \
    --tcl $out/scan_chains.tcl >@ stdout
  source $out/scan_chains.tcl
} else {
  source [file join [file dirname $out] base scan_chains.tcl]
}

proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Cells that drove only what the chains took over go, and so do their own drivers once unloaded.
proc drop_unloaded {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  puts "scan: [$inst getName] ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    drop_unloaded $driver
  }
}

set out_buffer [$db findMaster $scan_out_buffer]
foreach chain $scan_chain_list {
  lassign $chain index names
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port's constant driver is taken off, and a buffer from the last flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      drop_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buf_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [[$block findInst [lindex $names end]] getLocation]
  place_near $buffer [ord::dbu_to_microns [lindex $last 0]] [ord::dbu_to_microns [lindex $last 1]]
}

# SCAN ENABLE TREE
set en_buffer [$db findMaster $scan_en_buffer]
foreach entry $scan_en_buffers {
  lassign $entry name x y leaf sinks
  # A net may not share its instance's name, which netlist readers refuse.
  set buffer [odb::dbInst_create $block $en_buffer $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    attach [[$block findInst $sink] findITerm [expr {$leaf ? "SE" : "A"}]] $net
  }
  place_near $buffer $x $y
}
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach root $scan_en_roots {
  [[$block findInst $root] findITerm A] connect $scan_en_net
}

# Placement repair would take the tree apart again, since scan_en is constant in functional timing.
foreach entry $scan_en_buffers {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
  [$block findNet "[lindex $entry 0]_out"] setDoNotTouch 1
}
global_connect

# The constraints cut the scan paths only where a path exists, so they are read again on the chains.
read_sdc $::env(SDC)
lead_clock_gates

# PORT BUFFERS
# Every port that switches meets a buffer first, so its load and drive are the buffer's.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Setup repair takes out buffers in its way, also the one that a port meets first, so these stay.
set port_pins [get_pins -of_objects [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]]
set_dont_touch [get_cells -of_objects $port_pins]

# SECOND PLACEMENT
global_placement -timing_driven -routability_driven -incremental -density $place_density
detailed_placement
check_placement -verbose

write_db $out/5_place.odb
write_def $out/5_place.def
write_verilog $out/5_place.v

# REPORTS
estimate_parasitics -placement
check_setup -verbose > $out/5_check_setup.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out/5_timing_max.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/5_timing_min.rpt

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getName]
  }
}
report_checks -path_delay max -from [get_cells $banks] -group_path_count 16 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out/5_timing_banks.rpt

# The read path into hb_stage, straight from the banks or through their read registers
set staging [get_pins -quiet $staging_pins]
set sources [concat [get_cells $banks] [get_cells -quiet $bank_read_registers]]
if {[llength $staging]} {
  report_checks -path_delay max -from $sources -to $staging -group_path_count 16 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $out/5_timing_stage.rpt
}

set stream [open $out/5_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream "[[$inst getMaster] getName] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]"
}
close $stream
