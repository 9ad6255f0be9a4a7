foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# the conditions of the timing models: clock, uncertainty, derates and loads of the flow constraints, no driving
# cell, scan_en free, and every port delay 0 from the clock's edge at its port
foreach path $::env(CHECK_SDC) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_clock_uncertainty } $line] && ![regexp {get_clocks} $line]} {
      continue
    }
    if {[regexp {^(set period|create_clock|set_clock_uncertainty|set_timing_derate|set_load) } $line]} {
      uplevel #0 $line
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+)} $line -> side value]} {
      set uncertainty($side) $value
    }
  }
  close $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_OUT) w]
proc figure {name value} {
  puts $::out [format "%s\t%.3f" $name $value]
}
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    error "no path: $args"
  }
  return [get_property [lindex $ends 0] slack]
}

# setup and hold of the inputs from the slack against a zero input delay, without the clock uncertainty
foreach port {in_data[0] in_valid} {
  foreach edge {rise fall} {
    set slack [worst_slack -${edge}_from [get_ports $port] -path_delay max]
    figure "$port setup $edge" [expr {$period - $uncertainty(setup) - $slack}]
    set slack [worst_slack -${edge}_from [get_ports $port] -path_delay min]
    figure "$port hold $edge" [expr {-$slack - $uncertainty(hold)}]
  }
}

# the models' delay arcs hold no derates, which the parent applies to them as to any cell, so the delays to the
# outputs and the clock's insertion are taken without
unset_timing_derate

# clock-to-output from the slack against a zero output delay
foreach port {out_valid out_data[0]} {
  foreach edge {rise fall} {
    set slack [worst_slack -${edge}_to [get_ports $port] -path_delay max]
    figure "$port clock-to-output late $edge" [expr {$period - $uncertainty(setup) - $slack}]
    set slack [worst_slack -${edge}_to [get_ports $port] -path_delay min]
    figure "$port clock-to-output early $edge" [expr {$slack + $uncertainty(hold)}]
  }
}

# insertion as the least early and the most late arrival of the rising edge at a flop; the srams are left out
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
figure "clk insertion early" [tcl::mathfunc::min {*}$early]
figure "clk insertion late" [tcl::mathfunc::max {*}$late]
close $out
