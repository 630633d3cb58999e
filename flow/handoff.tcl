set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/read_layout.tcl
set out $::env(LAYOUT_DIR)
set views $::env(HANDOFF_DIR)
set view $::env(VIEW)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# The writer's stamp names the tool's build, so it is dropped to keep the views the same from one
# build of the tool to the next
proc drop_stamp {path} {
  set stream [open $path]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set stream [open $path w]
  puts $stream [join [lsearch -all -inline -not $lines "*generated-by:*"] \n]
  close $stream
}

# TIMING VIEW
# One corner a session, so that each view carries its own corner's clock-to-output. The constraints
# come without set_driving_cell, because the chip's own drivers are timed at the top. The view is
# finished by liberty_view.py.
if {$view ne "abstract"} {
  set libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $view]
  define_corners $view
  foreach lib [concat $libs $macro_lib] {
    read_liberty $lib
  }
  read_layout $out/final.def
  set clock_tree_built 1
  read_sdc $views/func_undriven.sdc
  read_spef $out/final.spef
  file mkdir $views/written
  write_timing_model -library_name mataro_hb_$view $views/written/mataro_hb_$view.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
} else {
  foreach lib [concat $slow_libs $macro_lib] {
    read_liberty $lib
  }
  read_layout $out/final.def
  write_abstract_lef $views/mataro_hb.lef
  drop_stamp $views/mataro_hb.lef
  write_verilog $views/mataro_hb.v

  set clock_tree_built 1
  set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints shift.sdc]}]
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $shift_sdc
  define_scene shift -mode shift -liberty [concat $slow_libs $macro_lib]
  read_sdc -mode shift $shift_sdc
  read_spef $out/final.spef
  foreach mode {func shift} {
    write_sdc -mode $mode $views/mataro_hb_$mode.sdc
    drop_stamp $views/mataro_hb_$mode.sdc
  }

  # CHIP CONSTRAINTS
  # For a chip that times the block by its Liberty view
  set stream [open $views/mataro_hb_chip.sdc w]
  puts $stream [string trim {
# CONTROL PORTS
# csr_* and irq are launched and sampled inside the block on ctl_clk, which rises on every other edge
# of clk: the edge after one that samples ctl_phase high. The Liberty view gives their arcs against
# clk, so these paths get two clk cycles for setup and keep hold on the launching edge. The chip's
# AXI4-Lite clock must rise on the same edges of clk.
set mataro_hb_instances [get_cells -hierarchical -filter "ref_name == mataro_hb"]
set mataro_hb_control [get_pins -of_objects $mataro_hb_instances -filter "name =~ csr_* || name == irq"]

# Into the block, counted in cycles of the capturing clk
set_multicycle_path -setup 2 -end -to [get_pins $mataro_hb_control -filter "direction == input"]
set_multicycle_path -hold 1 -end -to [get_pins $mataro_hb_control -filter "direction == input"]

# Out of the block, counted in cycles of the launching clk
set_multicycle_path -setup 2 -start -through [get_pins $mataro_hb_control -filter "direction == output"]
set_multicycle_path -hold 1 -start -through [get_pins $mataro_hb_control -filter "direction == output"]
}]
  close $stream
}
