# Options and messages of the router that the layout scripts rely on.

# The tree builder spends skew on timing unless a limit bounds it. It aims the register clock pins
# at the clock-path transition limit of the constraints unless given an aim of its own.
proc clock_tree_options {max_skew leaf_slew} {
  return [list -max_skew $max_skew -max_slew $leaf_slew]
}

# The global router counts the gcell edges that eat into the tracks it keeps back for the detailed
# route (GRT-9010), and says whether all of them still have free tracks. Returns the edges that
# have none.
proc short_edges {text} {
  set short 0
  foreach line [split $text \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges} $line -> edges] && ![string match "*all have free tracks*" $line]} {
      set short $edges
    }
  }
  return $short
}

# Hold repair pads ends that already meet the margin, against crosstalk that no limit asks for.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# Design repair aims each input of a block at 0.6 of its Liberty limit (RSZ-9972, RSZ-9973). Given
# the macro guard of 217.5 ps itself, it buffered 141 nets of the 1.125 GHz base for 4 pins over the
# guard, so the guarded view of the macro carries the guard divided by 0.6.
proc block_input_limit {guard} {
  return [expr {$guard / 0.6}]
}

# Setup repair by threshold-voltage swaps alone, which cost no area
proc vt_swap_options {} {
  return {-sequence vt_swap}
}

# Setup repair that changes the cells of the failing paths alone. Without it the router's setup repair
# sizes every cell again before detailed routing, paths that met included (RSZ-9969).
proc failing_paths_options {} {
  return {-few_cells}
}
