# CORNERS
# A stage may load the fast corner alone, as sign-off times it, by setting timing_corners first.
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
define_corners {*}[lmap corner $timing_corners {string cat func_ $corner}]
foreach corner $timing_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner func_$corner $lib
  }
}
# GUARDS
# Repair stages on extracted wires set extracted_wires. Their repair holds every data pin to the
# data guard and each macro data input to the macro guard. Earlier stages keep the kit's limits
# alone: on estimated wires the guards buffered far more nets than the routed layout needs, and the
# 1.25 GHz grade's macro clock pins came out late. The narrow layout guards data pins from the
# clock tree on. The macro's view gives its inputs no transition limit, so those stages read a
# run-time copy whose data inputs carry a limit that has repair aim at the macro guard (in ns).
source [file join $flow_dir .. tools pnr_hooks.tcl]
set extracted_wires [expr {[info exists extracted_wires] && $extracted_wires}]
set guard_data_pins [expr {$extracted_wires || $data_slew_guard_early}]
proc guarded_macro_lib {path} {
  set stream [open $::macro_lib]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set copy {}
  set group ""
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set group $name
    }
    lappend copy $line
    if {$group in $::macro_guarded_pins && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      set limit [expr {[block_input_limit $::macro_slew_guard] / 1000.0}]
      lappend copy "${indent}max_transition : [format %.4f $limit] ;"
      set group ""
    }
  }
  set added [expr {[llength $copy] - [llength $lines]}]
  if {$added != [llength $::macro_guarded_pins]} {
    set expected [llength $::macro_guarded_pins]
    error "timing_setup: the macro guard went onto $added input groups of $::macro_lib, not $expected"
  }
  set stream [open $path.new w]
  puts $stream [join $copy \n]
  close $stream
  file rename -force $path.new $path
  return $path
}
# The macro data inputs over the guard, which the copy's limit leaves out of the limit reports
proc macro_inputs_over_guard {} {
  set macros [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq $::macro_master ? $cell : [continue]}
  }]
  set over {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[lindex [split [get_property $pin name] {[}] 0] ni $::macro_guarded_pins} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::macro_slew_guard} {
      lappend over $pin
    }
  }
  return $over
}
if {$extracted_wires} {
  set repair_macro_lib [guarded_macro_lib [file join $out macro_guarded.lib]]
} else {
  set repair_macro_lib $macro_lib
}
foreach corner $timing_corners {
  read_liberty -corner func_$corner $repair_macro_lib
}

if {[file extension $layout_in] eq ".def"} {
  source $flow_dir/read_layout.tcl
  read_layout $layout_in
} else {
  read_db $layout_in
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance [dict get $mesh_rc M8]
set_layer_rc -layer M9 -resistance [dict get $mesh_rc M9]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# MODES
# Both modes are timed together, so that hold repair also covers the scan shift paths.
# The port budgets count from the mean clock arrival in the mode's own scenes, so the shift
# constraints are read again once those scenes exist.
proc read_modes {} {
  read_sdc -mode func $::func_sdc
  if {$::clock_tree_built} {
    read_sdc -mode shift $::shift_sdc
    if {"shift_[lindex $::timing_corners 0]" ni [lmap scene [sta::scenes] {$scene name}]} {
      foreach corner $::timing_corners {
        set libs [concat [dict get $::corner_libs $corner] $::repair_macro_lib]
        define_scene shift_$corner -mode shift -liberty $libs
      }
      read_sdc -mode shift $::shift_sdc
    }
  }
  # Outputs of the kit's SIMPLE cells carry a transition limit of 4000 ps, so where the data pins are
  # guarded (GUARDS), repair holds every pin to the settings' guard.
  if {$::guard_data_pins} {
    set_max_transition $::data_slew_guard [current_design]
  }
}
set func_sdc $::env(SDC)
# The grade's shift constraints, where the Makefile names them
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints shift.sdc]}]
read_modes

# HOLD REPAIR
proc repair_hold {margin} {
  unset_dont_use $::hold_buffers
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
  set_dont_use $::hold_buffers
}
