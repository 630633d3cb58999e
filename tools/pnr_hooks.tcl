# Options and messages of the router that the layout scripts rely on.

# The tree builder spends skew on timing unless a limit bounds it.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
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
