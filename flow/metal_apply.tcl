# METAL EDITS
# Applies the edit list of the metal change ($out/10_edits.tcl, written by flow/metal_edits.py) to
# the block. Only pins are moved: no cell is added, removed, moved or resized. Spare cells and
# their tie nets are kept from optimization in the database; the edits that use them clear that.
# Every net that loses or gains a pin is listed in $out/10_touched.txt, and the list is returned.
proc apply_metal_edits {block out} {
  source $out/10_edits.tcl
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

  set touched [dict create]
  foreach edit $metal_edits {
    lassign $edit name pin from to
    set inst [dict get $insts $name]
    set iterm [$inst findITerm $pin]
    set now [$iterm getNet]
    set now_name [expr {$now eq "NULL" ? "" : [string map {\\ {}} [$now getName]]}]
    if {$now_name ne $from} {
      error "metal change: $name/$pin is on '$now_name', the edit expects '$from'"
    }
    $inst setDoNotTouch 0
    if {$now ne "NULL"} {
      $now setDoNotTouch 0
      $iterm disconnect
      dict set touched $from 1
    }
    [dict get $nets $to] setDoNotTouch 0
    $iterm connect [dict get $nets $to]
    dict set touched $to 1
  }
  set names [lsort [dict keys $touched]]
  set stream [open $out/10_touched.txt w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
  puts "metal change: [llength $metal_edits] pins moved, [llength $metal_new_nets] nets added,\
    [llength $names] nets to route again"
  return [lmap name $names {dict get $nets $name}]
}

# Every instance pin with its net, sorted, so that two sessions' edited netlists can be compared
# whatever order their databases hold.
proc write_connections {block file} {
  set lines {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend lines "[$inst getName] [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  set stream [open $file w]
  puts $stream [join [lsort $lines] \n]
  close $stream
}
