set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# One corner a session, as for the clock dump
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
define_corners $corner
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
# The final layout, or the base layers that the change starts from (STEP=base_layers)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "final"}]
source $flow_dir/read_layout.tcl
read_layout $out/$step.def
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $out/$step.spef

# PATHS OF THE METAL CHANGE
# The worst setup and hold path through each net that the change added, or with TAPS=1 through each
# net of the base layers that the change taps: one that a spare cell's input joins, and so gets a new
# load. Those nets are in both layouts, so their slack is read before and after the change.
if {[info exists ::env(TAPS)] && $::env(TAPS)} {
  set nets {}
  set table [open $out/10_edits.tsv]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "tie cut, net joined" && ![string match eco_* [lindex $fields 5]]} {
      lappend nets [lindex $fields 5]
    }
  }
  close $table
  set nets [lsort -unique $nets]
} else {
  source $out/10_edits.tcl
  set nets $metal_new_nets
}
set stream [open $::env(DUMP) w]
puts $stream "corner\tnet\tcheck\tslack_ps\tstart\tend"
foreach name $nets {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $stream [join [list $corner $name $check none - -] \t]
      continue
    }
    set path [lindex $paths 0]
    set points [$path points]
    set start [get_full_name [[lindex $points 0] pin]]
    set end [get_full_name [[lindex $points end] pin]]
    puts $stream [join [list $corner $name $check [format %.1f [expr {[$path slack] * 1e12}]] $start $end] \t]
  }
}
close $stream
