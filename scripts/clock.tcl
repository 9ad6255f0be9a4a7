set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(CLOCK_LAYOUT)] eq ".odb"} {
  read_db $::env(CLOCK_LAYOUT)
} else {
  read_def $::env(CLOCK_LAYOUT)
}
read_sdc $::env(CLOCK_SDC)
source [file join [file dirname [info script]] clock_period.tcl]
check_clock_period $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# insertion delay is read without the derates, which would count as skew
unset_timing_derate
set_cmd_units -time ps

# a metal-only map names the spare cells in use: a used spare flop is an ordinary register, and the leaves that gained
# one are compared sink by sink with the start layout's arrivals, where they are given
set used {}
set leaves {}
if {[info exists ::env(CLOCK_ECO_MAP)] && $::env(CLOCK_ECO_MAP) ne ""} {
  set file [open $::env(CLOCK_ECO_MAP)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "cell\t*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      puts "FAIL clock: map line with [llength $fields] fields: $line"
      exit 1
    }
    lassign $fields cell master pin old new
    if {[string match spare_* $cell] && $cell ni $used} {
      lappend used $cell
    }
    if {$pin eq "CLK" && $new ni $leaves} {
      lappend leaves $new
    }
  }
  close $file
  if {[llength $used] == 0} {
    puts "FAIL clock: the map uses no spare cell"
    exit 1
  }
}

set corner $::env(CLOCK_CORNER)
set window $::env(CLOCK_WINDOW_PS)
set arrival [dict create]
set sram_arrivals {}
# spare flops (spare_*) have their clock pin tied and stand in no tree: they are set aside by name, and one that a
# clock reaches fails
set spares 0
set clocked_spares 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set time [get_property $pin arrival_max_rise]
  set instance [get_full_name [get_property $pin instance]]
  if {[string match spare_* $instance] && $instance ni $used} {
    incr spares
    if {![catch {expr {abs($time) < 1e20}} finite] && $finite} {
      incr clocked_spares
      puts "FAIL clock $corner: spare flop $instance has a clock arrival of $time ps"
    }
    continue
  }
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend sram_arrivals $time
  } else {
    dict set arrival [get_full_name [get_property $pin instance]] $time
  }
}
if {$spares} {
  puts "spare flops $corner: $spares set aside by name, $clocked_spares of them clocked"
}
if {$clocked_spares} {
  exit 1
}
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
  set file [open $::env(CLOCK_ARRIVALS) w]
  dict for {name time} $arrival {
    puts $file "$name\t$time"
  }
  close $file
}

# every other sink of a leaf that gained a spare flop, against its arrival on the start layout
if {[llength $leaves] && [info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
  set reference [dict create]
  set file [open $::env(CLOCK_REFERENCE)]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set reference {*}[split $line "\t"]
    }
  }
  close $file
  foreach leaf $leaves {
    set net [get_nets -quiet $leaf]
    if {$net eq ""} {
      puts "FAIL clock $corner: leaf $leaf is not in the layout"
      exit 1
    }
    set sinks 0
    set largest 0.0
    set sum 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name [get_property $pin instance]]
      if {$name in $used || ![dict exists $arrival $name]} continue
      if {![dict exists $reference $name]} {
        puts "FAIL clock $corner: $name on $leaf has no arrival on the start layout"
        exit 1
      }
      set change [expr {[dict get $arrival $name] - [dict get $reference $name]}]
      set largest [expr {abs($change) > abs($largest) ? $change : $largest}]
      set sum [expr {$sum + $change}]
      incr sinks
    }
    if {$sinks == 0} {
      puts "FAIL clock $corner: leaf $leaf has no other sink to compare"
      exit 1
    }
    puts [format "leaf %s %s: %d other sinks, mean change %+.2f ps, largest %+.2f ps" $corner $leaf $sinks \
      [expr {$sum / $sinks}] $largest]
  }
}

set times [lsort -real [dict values $arrival]]
if {[llength $times] == 0 || [llength $sram_arrivals] == 0} {
  puts "FAIL clock $corner: no register or no SRAM clock pin has an arrival"
  exit 1
}
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set first [lindex $times 0]
set last [lindex $times end]

# registers that an input reaches or that reach an output; scan_en is constant in every mode
set inputs [get_ports -quiet {in_valid in_cfg in_data[*] out_ready rst_n scan_in[*]}]
set from_inputs [get_fanout -from $inputs -endpoints_only -only_cells]
set to_outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
set ports {}
foreach cell [concat $from_inputs $to_outputs] {
  set name [get_full_name $cell]
  if {[dict exists $arrival $name] && $name ni $ports} {
    lappend ports $name
  }
}
if {[llength $ports] == 0} {
  puts "FAIL clock $corner: no register on a port path"
  exit 1
}
set early 0.0
set late 0.0
set outside {}
foreach name $ports {
  set offset [expr {[dict get $arrival $name] - $mean}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
  if {abs($offset) > $window} {
    lappend outside [format "%s %+.1f ps" $name $offset]
  }
}
set sram_arrivals [lsort -real $sram_arrivals]

puts [format "clock %-3s%6d %7.1f %7.1f %7.1f %6.1f %8.1f %8.1f %6d %7.1f %7.1f %7d" $corner $count \
        $first $mean $last [expr {$last - $first}] [lindex $sram_arrivals 0] [lindex $sram_arrivals end] \
        [llength $ports] $early $late [llength $outside]]
foreach line [lrange $outside 0 9] {
  puts "FAIL clock $corner: port register $line from the mean, window $window ps"
}
if {[llength $outside]} {
  exit 1
}
