set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set role $::env(ROLE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $threads

# LEAKAGE RECOVERY, ONE SESSION (1.25 GHz grade)
# flow/recover.py runs this script once for each step of the recovery. Every session reads the
# stage's input layout, applies the swaps made so far and times one corner and one mode, with the
# parasitics read ahead of the constraints, as sign-off times it. Roles:
#   setup  the slow corner: swaps the cells of one flavour (STEP lvt or rvt) in batches, or with STEP
#          none only takes back swaps that break the setup or transition rule
#   hold   the fast corner in MODE: takes back swaps that bring a hold end under the aim
#   write  applies the swaps and writes the layout
set corner [expr {$role eq "hold" ? "fast" : "slow"}]
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
define_corners $corner
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
source $flow_dir/read_layout.tcl
read_layout $out/$::env(RECOVER_IN).def
read_spef $out/$::env(RECOVER_IN).spef
set clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(SDC)
}
set block [ord::get_db_block]
set db [ord::get_db]

# RULES
# The setup rule is 20 ps at SS. On the first recovered layouts sign-off read a path 0.1 ps below the
# flow's timer, so the stage keeps half a picosecond more.
set setup_floor 20.5                ;# ps at SS on every path through a swapped cell
# The chip times the ports from the block's timing view, from the latest clock arrival of the view
# rather than the block's mean, and with the writer's excess on the AXI4-Lite inputs. On the first
# release build it read the revision's control inputs 27 ps below the block's own slack (-6.5 ps at
# csr_awaddr[7]), so paths from and to the budgeted ports keep 50 ps.
set port_floor 50.0                 ;# ps at SS on every path from or to a budgeted port
# A port path already under that keeps its slack but for 1 ps, which the tree's loads can move with
# no swapped cell on the path
set port_give 1.0
set hold_floor $eco_hold_margin     ;# ps at FF on every hold end, each mode alone
set slew_ceiling $data_slew_guard   ;# ps at SS on every pin of a swapped cell's output net, cells' measure
set batch_size [expr {[info exists ::env(BATCH)] ? $::env(BATCH) : 300}]

# SWAP LISTS
# A list row: instance, then its masters from the stage's input to now, one a step. A take-back
# returns a cell to its master of the step before, and is kept apart with the rule that caused it, so
# that no later step tries the cell again.
proc read_rows {path} {
  set rows {}
  if {![file exists $path]} {
    return $rows
  }
  set stream [open $path]
  foreach line [split [read -nonewline $stream] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend rows [split $line \t]
    }
  }
  close $stream
  return $rows
}

proc write_rows {path header rows} {
  set stream [open $path.new w]
  puts $stream "# [join $header \t]"
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
  file rename -force $path.new $path
}

set leakage {}
foreach row [read_rows $::env(LEAKAGE)] {
  dict set leakage [lindex $row 0] [lindex $row 1]
}

proc saving {from to} {
  expr {[dict get $::leakage $from] - [dict get $::leakage $to]}
}

# FOOTPRINT
# A swap is made only between masters of the same size whose pins and obstructions have the same
# shapes, so that the placement and every wire stay valid. The abstracts also draw each flavour's
# threshold implant as an obstruction, which is what tells them apart and blocks no wire.
proc master_shapes {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
    if {[regexp {^S?L?VT[NP]$|^RVT[NP]$} $layer]} {
      continue
    }
    lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $terms] [lsort $obstructions]
}

proc same_footprint {from to} {
  set key $from/$to
  if {![dict exists $::footprints $key]} {
    set master_from [$::db findMaster $from]
    set master_to [$::db findMaster $to]
    set same [expr {$master_from ne "NULL" && $master_to ne "NULL"
      && [sta::find_liberty_cell $to] ne "NULL"
      && [master_shapes $master_from] eq [master_shapes $master_to]}]
    dict set ::footprints $key $same
  }
  dict get $::footprints $key
}
set footprints {}

# Instance names hold brackets and dollars, so they are looked up exactly and never as patterns. The
# lists name them as the timer does, without the database's escapes.
proc instance {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    error "recover: no instance $name in the timer"
  }
  return $inst
}

proc swap {name master} {
  set inst [sta::sta_to_db_inst [instance $name]]
  set from [[$inst getMaster] getName]
  if {$from eq $master} {
    return
  }
  if {![same_footprint $from $master]} {
    error "recover: $from and $master differ in size or pin shapes ($name)"
  }
  replace_cell [instance $name] [sta::find_liberty_cell $master]
}

# The swaps made so far
set swaps {}
foreach row [read_rows $::env(SWAPS)] {
  dict set swaps [lindex $row 0] [lrange $row 1 end]
}
set taken_back [read_rows $::env(TAKEN_BACK)]
set blocked {}
foreach row $taken_back {
  dict set blocked [lindex $row 0] 1
}

proc save_lists {} {
  set rows {}
  dict for {name masters} $::swaps {
    lappend rows [list $name {*}$masters]
  }
  write_rows $::env(SWAPS) {instance masters} [lsort -index 0 $rows]
  write_rows $::env(TAKEN_BACK) {instance master restored role mode rule figure} $::taken_back
}

proc take_back {name rule figure} {
  set masters [dict get $::swaps $name]
  set master [lindex $masters end]
  set masters [lrange $masters 0 end-1]
  swap $name [lindex $masters end]
  if {[llength $masters] > 1} {
    dict set ::swaps $name $masters
  } else {
    dict unset ::swaps $name
  }
  dict set ::blocked $name 1
  lappend ::taken_back [list $name $master [lindex $masters end] $::role $::mode $rule [format %.2f $figure]]
}

# Leakage that the last step of a cell's swaps saves
proc last_saving {name} {
  set masters [dict get $::swaps $name]
  saving [lindex $masters end-1] [lindex $masters end]
}

# TIMING OF A CELL
# Setup slack through a cell is the worst over its signal pins. The clock pins are left out: flops
# launch on them, and their slack is that of the whole clock.
proc ps {value} {
  if {$value eq "" || [string is alpha $value] || abs($value) > 1e6} {
    return 1e9
  }
  return $value
}

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [instance $name]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [ps [get_property $pin slack_max]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst transition over the pins of the cell's output nets, its own output pins included
proc output_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [instance $name] -filter "direction == output"] {
    set slew [ps [get_property $pin slew_max]]
    if {$slew > $worst && $slew < 1e9} {
      set worst $slew
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [ps [get_property $load slew_max]]
      # A macro input is read in the macro's own measure, so it is scaled to the cells' measure
      if {[get_property [get_cells -of_objects $load] ref_name] eq $::macro_master} {
        set slew [expr {$slew / $::macro_measure}]
      }
      if {$slew > $worst && $slew < 1e9} {
        set worst $slew
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set slew [ps [get_property $port slew_max]]
      if {$slew > $worst && $slew < 1e9} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc over_capacitance {} {
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [regexp -all {VIOLATED} $text]} {
    error "recover: unread lines in the capacitance report:\n$text"
  }
  return $pins
}

proc cell_of {pin} {
  string range $pin 0 [expr {[string last / $pin] - 1}]
}

# Why a swapped cell breaks a rule, or the empty string
proc floor_of {name} {
  expr {[dict exists $::port_cells $name] ? $::port_floor : $::setup_floor}
}

proc broken_rule {name} {
  set slack [cell_slack $name]
  if {$slack < [floor_of $name]} {
    return [list setup $slack]
  }
  set slew [output_slew $name]
  if {$slew >= $::slew_ceiling} {
    return [list transition $slew]
  }
  return {}
}

proc is_clock_cell {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  regexp {^(S?DF|DHL|DLL|ASYNC)} $master
}

set flavour_suffix {lvt {_ASAP7_75t_SL _ASAP7_75t_L} rvt {_ASAP7_75t_L _ASAP7_75t_R}}

# SETUP AT SS
# Cells are tried in order of the leakage that their swap saves, in batches that are timed together.
# A batch cell that breaks a rule is taken back one at a time, the worst first, until none does.
proc setup_session {step} {
  set capacity_before [over_capacitance]
  set hold_room {}
  foreach row [read_rows $::env(HOLD_ROOM)] {
    lassign $row name room
    if {![dict exists $hold_room $name] || $room < [dict get $hold_room $name]} {
      dict set hold_room $name $room
    }
  }

  if {$step ne "none"} {
    lassign [dict get $::flavour_suffix $step] suffix target_suffix
    set candidates {}
    foreach inst [$::block getInsts] {
      set from [[$inst getMaster] getName]
      if {![string match *$suffix $from]} {
        continue
      }
      set name [get_full_name [instance [$inst getName]]]
      if {![string match *$suffix $from] || [string match spare_* $name] || [dict exists $::blocked $name]} {
        continue
      }
      set to [string range $from 0 end-[string length $suffix]]$target_suffix
      if {![dict exists $::leakage $from] || ![dict exists $::leakage $to]} {
        continue
      }
      # The divider's flop drives the clock gate's enable and so is no clock pin to the timer, but it
      # belongs to the tree, like every cell of the divider.
      set sta_inst [instance $name]
      if {[is_clock_cell $sta_inst] || [string match u_clk_div.* $name] || ![same_footprint $from $to]} {
        continue
      }
      # A register whose ends have little hold room would be taken back at FF. Its room is read
      # before the recovery, each mode alone, and only ends under 30 ps beyond the aim are listed.
      if {[is_register $from] && [dict exists $hold_room $name]
          && [dict get $hold_room $name] < $::hold_floor + $::register_room} {
        continue
      }
      lappend candidates [list $name $from $to [saving $from $to]]
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    puts [format "recover %s: %d candidates" $step [llength $candidates]]

    set tried 0
    set kept 0
    for {set first 0} {$first < [llength $candidates]} {incr first $::batch_size} {
      set batch {}
      foreach candidate [lrange $candidates $first [expr {$first + $::batch_size - 1}]] {
        lassign $candidate name from to
        if {[cell_slack $name] < [floor_of $name] || [output_slew $name] >= $::slew_ceiling} {
          continue
        }
        lappend batch $candidate
      }
      foreach candidate $batch {
        lassign $candidate name from to
        set masters [expr {[dict exists $::swaps $name] ? [dict get $::swaps $name] : [list $from]}]
        swap $name $to
        dict set ::swaps $name [concat $masters [list $to]]
      }
      incr tried [llength $batch]
      set names [lmap candidate $batch {lindex $candidate 0}]
      settle $names $capacity_before
      foreach candidate $batch {
        lassign $candidate name from to
        if {[dict exists $::swaps $name] && [lindex [dict get $::swaps $name] end] eq $to} {
          incr kept
        }
      }
    }
    puts [format "recover %s: %d tried, %d kept" $step $tried $kept]
  } else {
    settle [dict keys $::swaps] $capacity_before
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "recover setup %s: worst setup %.2f ps at SS in mode %s" $step $worst $::mode]
}

# Take back swapped cells among names until none breaks a rule. A swap can also slow a path that
# misses the cell, through the changed load on the nets that the cell reads, so every end is checked
# as well against the rule or its slack before the recovery where that was lower.
proc settle {names capacity_before} {
  while 1 {
    set broken {}
    foreach name $names {
      if {![dict exists $::swaps $name]} {
        continue
      }
      set rule [broken_rule $name]
      if {[llength $rule]} {
        lappend broken [list $name {*}$rule]
      }
    }
    foreach pin [over_capacitance] {
      set name [cell_of $pin]
      if {$pin ni $capacity_before && [dict exists $::swaps $name]} {
        lappend broken [list $name capacitance 0]
      }
    }
    if {![llength $broken]} {
      set failing [failing_setup_ends]
      if {![llength $failing]} {
        return
      }
      lassign [lindex $failing 0] pin slack kind
      set from [expr {$kind eq "_from_ports" ? [list -from $::port_inputs] : {}}]
      set culprit [path_culprit max $pin $from]
      if {$culprit eq ""} {
        error [format "recover: setup end %s at %.2f ps in mode %s, and no swapped cell on its path" $pin $slack $::mode]
      }
      take_back $culprit setup_end:$pin $slack
      continue
    }
    # Slew and capacitance belong to the cell itself. For setup, the cells on the worst path share
    # the same slack, and the one that saves least goes back first.
    set own [lsearch -all -inline -not -index 1 $broken setup]
    if {[llength $own]} {
      lassign [lindex $own 0] name rule figure
    } else {
      set broken [lsort -real -index 2 $broken]
      set worst [lindex $broken 0 2]
      set group [lmap entry $broken {expr {[lindex $entry 2] < $worst + 0.05 ? $entry : [continue]}}]
      set cheapest {}
      foreach entry $group {
        set value [last_saving [lindex $entry 0]]
        if {![llength $cheapest] || $value < [lindex $cheapest 1]} {
          set cheapest [list $entry $value]
        }
      }
      lassign [lindex $cheapest 0] name rule figure
    }
    take_back $name $rule $figure
  }
}

# ENDS
# The slack of every end under the floor plus 30 ps, for max (setup) or min (hold) paths
proc slack_ends {delay floor args} {
  set ends {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$floor + 30}]] {
    set pin [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Ends under the floor, or under their slack before the recovery where that was lower, worst first
proc failing_ends {delay floor {kind {}} args} {
  set failing {}
  set key [string cat $delay $kind]
  dict for {pin slack} [slack_ends $delay $floor {*}$args] {
    set limit $floor
    set give 0.01
    if {[dict exists $::ends_before $key $pin] && [dict get $::ends_before $key $pin] < $limit} {
      set limit [dict get $::ends_before $key $pin]
      if {$kind ne ""} {
        set give $::port_give
      }
    }
    if {$slack < $limit - $give} {
      lappend failing [list $pin $slack $kind]
    }
  }
  lsort -real -index 1 $failing
}

# Setup ends under their floor: every end, and the ends of paths from and to the budgeted ports
proc failing_setup_ends {} {
  concat [failing_ends max $::setup_floor] \
    [failing_ends max $::port_floor _from_ports -from $::port_inputs] \
    [failing_ends max $::port_floor _to_ports -to $::port_outputs]
}

# The swapped cell to take back for a failing end: its register, whose setup and hold times belong
# to its flavour, else the swapped cell that saves least among the path's cells, the loads of its
# nets, whose pin capacitance sets the drivers' speed, and the registers on the clock nets of its two
# ends, whose clock pins load the tree.
proc path_culprit {delay pin {from {}}} {
  set name [cell_of $pin]
  if {[dict exists $::swaps $name]} {
    return $name
  }
  set target [sta::find_pin $pin]
  if {$target eq "NULL"} {
    set target [get_ports -quiet [string map {[ \\[ ] \\]} $pin]]
  }
  set path [lindex [find_timing_paths {*}$from -path_delay $delay -to $target] 0]
  set points [$path points]
  set suspects {}
  foreach point $points {
    set point_pin [$point pin]
    lappend suspects [get_full_name [$point_pin instance]]
    set net [get_nets -quiet -of_objects $point_pin]
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend suspects [get_full_name [$load instance]]
      }
    }
  }
  set registers [list [[[lindex $points 0] pin] instance]]
  if {$name ne ""} {
    lappend registers [instance $name]
  }
  foreach register $registers {
    foreach clock_pin [get_pins -quiet -of_objects $register] {
      if {![sta::is_clock $clock_pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $clock_pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend suspects [get_full_name [$load instance]]
        }
      }
    }
  }
  set cheapest ""
  set least 1e30
  foreach suspect [lsort -unique $suspects] {
    if {![dict exists $::swaps $suspect]} {
      continue
    }
    set value [last_saving $suspect]
    if {$value < $least} {
      set least $value
      set cheapest $suspect
    }
  }
  return $cheapest
}

# HOLD AT FF
# Every hold end keeps the aim, or its slack before the recovery where that was lower. The room of
# each register before the recovery is written for the setup steps.
proc hold_session {} {
  set rooms {}
  dict for {pin slack} [dict get $::ends_before min] {
    set name [cell_of $pin]
    if {![dict exists $rooms $name] || $slack < [dict get $rooms $name]} {
      dict set rooms $name $slack
    }
  }
  if {[info exists ::env(ROOM_OUT)]} {
    write_rows $::env(ROOM_OUT) {instance hold_room_ps} [lmap {name slack} $rooms {list $name [format %.2f $slack]}]
  }
  apply_swaps

  while 1 {
    set failing [failing_ends min $::hold_floor]
    if {![llength $failing]} {
      break
    }
    lassign [lindex $failing 0] pin slack
    set culprit [path_culprit min $pin]
    if {$culprit eq ""} {
      error [format "recover: hold end %s at %.2f ps in mode %s, and no swapped cell on its path" $pin $slack $::mode]
    }
    take_back $culprit hold_end:$pin $slack
  }
  puts [format "recover hold: worst hold %.2f ps at FF in mode %s" [expr {[sta::worst_slack_cmd min] * 1e12}] $::mode]
}

# SESSION
proc apply_swaps {} {
  dict for {name masters} $::swaps {
    swap $name [lindex $masters end]
  }
}
set register_room 8.0               ;# ps of hold room a register needs beyond the aim before it is tried

# The budgeted ports, and the cells on their paths up to the first register
set port_inputs [lmap port [all_inputs -no_clocks] {
  expr {[regexp {^(scan_|rst_n$|ctl_rst_n$)} [get_full_name $port]] ? [continue] : $port}
}]
set port_outputs [lmap port [all_outputs] {
  expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
}]
set port_cells {}
foreach inst [concat [get_fanout -from $port_inputs -flat -only_cells] [get_fanin -to $port_outputs -flat -only_cells]] {
  dict set port_cells [get_full_name $inst] 1
}

# The ends of the stage's input, before any swap
set ends_before [dict create max [slack_ends max $setup_floor] \
  max_from_ports [slack_ends max $port_floor -from $port_inputs] \
  max_to_ports [slack_ends max $port_floor -to $port_outputs] min {}]
if {$role eq "hold"} {
  dict set ends_before min [slack_ends min $hold_floor]
}
switch $role {
  setup {
    apply_swaps
    setup_session $::env(STEP)
    save_lists
  }
  hold {
    hold_session
    save_lists
  }
  write {
    apply_swaps
    set counts {}
    foreach inst [$block getInsts] {
      dict incr counts [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    }
    puts "recover write: [dict size $swaps] cells swapped, masters by flavour suffix $counts"
    write_db $out/$::env(RECOVER_OUT).odb
    write_def $out/$::env(RECOVER_OUT).def
    write_verilog $out/$::env(RECOVER_OUT).v
  }
  default {
    error "recover: unknown role $role"
  }
}
