set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/read_layout.tcl
set out $::env(LAYOUT_DIR)

read_layout $out/base_layers.def
set block [ord::get_db_block]
source $out/10_edits.tcl

# NAMES
# The edit list names instances and nets as the netlist writes them, without escapes.
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
foreach name $metal_new_nets {
  if {[dict exists $nets $name]} {
    error "metal change: net $name exists already"
  }
  dict set nets $name [odb::dbNet_create $block $name]
}

# EDITS
# Only pins are moved: no cell is added, removed, moved or resized. Every net that loses or gains a
# pin is listed for the router.
set touched [dict create]
foreach edit $metal_edits {
  lassign $edit name pin from to
  set iterm [[dict get $insts $name] findITerm $pin]
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "" : [string map {\\ {}} [$now getName]]}]
  if {$now_name ne $from} {
    error "metal change: $name/$pin is on '$now_name', the edit expects '$from'"
  }
  if {$now ne "NULL"} {
    $iterm disconnect
    dict set touched $from 1
  }
  $iterm connect [dict get $nets $to]
  dict set touched $to 1
}
set stream [open $out/10_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
puts "metal change: [llength $metal_edits] pins moved, [llength $metal_new_nets] nets added,\
  [dict size $touched] nets to route again"

write_def $out/10_edit.def
write_verilog $out/10_edit.v
