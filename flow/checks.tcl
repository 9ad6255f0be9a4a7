# every supply pin on a net of its kind, and every supply net joined to its pins; before legal placement the grid alone
proc check_supplies {args} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne $type} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins on no supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# every endpoint timed, every port delayed and every register clocked
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "the constraints leave endpoints, ports or clocks untimed"
  }
}

# worst and total slack of setup and hold at each corner, in ps
proc report_corners {} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" [$scene name] {*}$figures]
  }
}
