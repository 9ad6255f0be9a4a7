# the tree builder's own bounds on skew and on the slew at register clock pins
proc clock_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
