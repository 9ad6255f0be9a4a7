# the constraints read must clock clk at the period that the bench ran at, or the figures belong to another clock
proc check_clock_period {sdc} {
  set_cmd_units -time ps
  set expected [expr {round(1000.0 * $::env(PERIOD_NS))}]
  set period [get_property [get_clocks clk] period]
  puts [format "period clk %.1f ps in %s, bench %d ps" $period $sdc $expected]
  if {abs($period - $expected) > 0.05} {
    puts [format "FAIL clock clk period %.1f ps in %s, the bench runs at %d ps" $period $sdc $expected]
    exit 1
  }
}
