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
foreach corner $timing_corners {
  read_liberty -corner func_$corner $macro_lib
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
        define_scene shift_$corner -mode shift -liberty [concat [dict get $::corner_libs $corner] $::macro_lib]
      }
      read_sdc -mode shift $::shift_sdc
    }
  }
  # Outputs of the kit's SIMPLE cells carry a transition limit of 4000 ps and the macro inputs none,
  # so where the settings give a guard, repair holds every pin to it.
  if {[info exists ::data_slew_guard]} {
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
