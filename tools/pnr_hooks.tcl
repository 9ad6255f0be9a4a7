# the tree builder's own bounds on skew and on the slew at register clock pins
proc clock_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# placement and repairs price power against area where a build sets a price, and then line registers up with the
# clock gate or buffer that drives them
proc power_pricing {} {
  if {[info exists ::area_per_power] && $::area_per_power > 0} {
    set_opt_config -area_per_power $::area_per_power
  }
}
