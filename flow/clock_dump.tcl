set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# One corner a session: with several loaded, the divided clock takes the slow corner's latency
# up to its divider at the fast corner too.
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
define_corners $corner
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
source $flow_dir/read_layout.tcl
read_layout $out/final.def
source $flow_dir/reports.tcl

set clock_tree_built 1
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints shift.sdc]}]
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $shift_sdc
define_scene shift_$corner -mode shift -liberty [concat $libs $macro_lib]
read_sdc -mode shift $shift_sdc
read_spef $out/final.spef
set scenes [list func $corner shift shift_$corner]

# Pins of the clock network, from the clock pin through buffers, inverters and clock gates
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set tree {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    lappend tree "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend tree "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
}

set stream [open $::env(DUMP) w]
puts $stream "corner\tmode\tclock\tpin\tkind\tearly_ps\tlate_ps\tslew_ps"
foreach {mode scene} $scenes {
  set_mode $mode
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach sink [clock_sinks $name $scene] {
      lassign $sink pin kind early late slew
      puts $stream [join [list $corner $mode $name $pin $kind $early $late [format %.3f $slew]] \t]
    }
  }
  foreach pin $tree {
    set slew [get_property [get_pins $pin] slew_max]
    puts $stream [join [list $corner $mode - $pin tree - - [format %.3f $slew]] \t]
  }
}
close $stream
