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

# every endpoint timed, every port delayed and every register clocked. A build with spare cells ties the spare flops'
# clock pins and keeps them out of the clock tree, so they are the only registers that may be unclocked
proc check_constraints {} {
  if {![info exists ::spare_cells]} {
    if {![check_setup -verbose]} {
      error "the constraints leave endpoints, ports or clocks untimed"
    }
    return
  }
  set ok [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]
  set clocked [dict create]
  foreach reg [all_registers -clock [all_clocks]] {
    dict set clocked [get_full_name $reg] 1
  }
  set spares 0
  set unclocked 0
  foreach reg [all_registers] {
    set name [get_full_name $reg]
    if {[dict exists $clocked $name]} continue
    if {[string match spare_* $name]} {
      incr spares
    } else {
      incr unclocked
      if {$unclocked <= 10} {
        puts "unclocked register $name"
      }
    }
  }
  puts "spare flops without a clock: $spares"
  if {!$ok || $unclocked} {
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
