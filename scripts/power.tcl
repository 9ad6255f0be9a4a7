set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# the typical corner, with every threshold flavour that the layout may hold
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source [file join [file dirname [info script]] clock_period.tcl]
check_clock_period $::env(POWER_SDC)

# extracted parasitics of the routed layout, or placement estimates before the clock tree
if {$::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# a figure counts only when the activity reached nearly every pin of the logic
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif vcd user}} {
      incr annotated
    }
  }
}
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "activity %s: %d of %d pins (%.1f%%)" $::env(POWER_WORKLOAD) $annotated $pins [expr {100 * $share}]]
if {$share < 0.95} {
  puts "FAIL activity $::env(POWER_WORKLOAD): under 95% of the pins annotated"
  exit 1
}

report_power -digits 6

# groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
set groups [sta::design_power [sta::cmd_scene]]
set total [expr {1e3 * [lindex $groups 3]}]
set macro [expr {1e3 * [lindex $groups 19]}]
set leakage [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18])}]
puts [format "power %s: total %.4f mW, macro %.4f mW, standard cells %.4f mW, standard-cell leakage %.4f mW" \
        $::env(POWER_WORKLOAD) $total $macro [expr {$total - $macro}] $leakage]
