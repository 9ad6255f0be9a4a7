source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# what a router adds to the files that it writes is taken out by the hook, where one is given
proc clean_view_file {path} {
}
if {[info exists ::env(VIEW_HOOKS)]} {
  source $::env(VIEW_HOOKS)
}

set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
set design $::env(DESIGN_NAME)
file mkdir $views

# constraints without the ports' driving cell, which the timing model would count into every arc
set constraints [file dirname $::env(SDC_FILE)]
set view_constraints $::env(RESULTS_DIR)/view_constraints/$corner
file mkdir $view_constraints
set driving_cells {}
foreach path [glob $constraints/*.sdc] {
  set file [open $path]
  set text [read $file]
  close $file
  lappend driving_cells {*}[regexp -all -line -inline {^set_driving_cell .*$} $text]
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set file [open $view_constraints/[file tail $path] w]
  puts -nonewline $file $text
  close $file
}

# timing on the final extraction, with scan_en free as in the layout flow, so that every port has its arcs
set ::clock_tree_built 1
read_sdc $view_constraints/[file tail $::env(SDC_FILE)]
source $platform/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_latency -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# one corner a session, or the fast model takes the slow clock-to-output
if {$corner in {ss ff}} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  clean_view_file $views/${design}_$corner.lib
}

# the arrival that the port budgets count from, measured with the ports' driving cells back in place
foreach line [lsort -unique $driving_cells] {
  uplevel #0 $line
}
set reference [lindex [at_mean_arrival clk] 3]
set reference_name [get_full_name $reference]
set late_arrival [format %.4f [get_property $reference arrival_max_rise]]
set early_arrival [format %.4f [get_property $reference arrival_min_rise]]
puts "reference $reference_name late $late_arrival early $early_arrival"

# each mode's constraints with the port budgets as numbers, so that they stand without the sign-off's port-budget script
set file [open $constraints/$design.ports.sdc]
set ports_text [read $file]
close $file
regsub -all -line {^source .*\n} $ports_text {} ports_text
regsub -all -line {^set outside \[at_mean_arrival clk\]$} $ports_text \
  "set late_arrival $late_arrival\nset early_arrival $early_arrival" ports_text
foreach {command side sign arrival} {
  set_input_delay max + late_arrival
  set_input_delay min + early_arrival
  set_output_delay max - late_arrival
  set_output_delay min - early_arrival
} {
  regsub -all -line "^$command \\{\\*\\}\\\$outside -$side (\\S+)" $ports_text \
    "$command -clock clk -$side \[expr {\\1 $sign \$$arrival}\]" ports_text
}
if {[regexp -line {^.*(outside|at_mean_arrival).*$|^source .*$} $ports_text line]} {
  error "port budgets left unresolved: $line"
}
foreach mode {func shift} {
  set file [open $constraints/$design.$mode.sdc]
  set text [read $file]
  close $file
  regsub -line {^source .*ports\.sdc.*\n} $text {} text
  if {[regexp -line {^source } $text line]} {
    error "$mode constraints source another file: $line"
  }
  set file [open $views/$design.$mode.$corner.sdc w]
  puts $file "# $mode mode at [string toupper $corner], written by make views from the final layout"
  puts $file "# every port delay counts from the edge of clk at its port, and holds the arrival of that edge at"
  puts $file "# $reference_name, the register nearest the mean arrival:"
  puts $file "# late ($late_arrival ps) in each -max delay and early ($early_arrival ps) in each -min delay"
  puts $file ""
  puts -nonewline $file $text
  puts $file ""
  puts -nonewline $file $ports_text
  close $file
}

# the abstract and the pin list are the same at every corner, so the slow session alone writes them
if {$corner ne "ss"} {
  exit
}

# every layer that the block uses is blocked over its whole area, so the parent routes nothing across it
# and reaches the signal pins at the north edge and the supply pins on m8 and m9
write_abstract_lef -bloat_occupied_layers $views/$design.lef
clean_view_file $views/$design.lef

# signal pins from west to east, in um
set block [ord::get_db_block]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $x $y [$bterm getName] [$bterm getIoType] $layer]
}
set file [open $views/$design.pins.tsv w]
puts $file "position\tpin\tdirection\tlayer\tx\ty"
set position 0
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x y name direction layer
  puts $file [format "%d\t%s\t%s\t%s\t%.3f\t%.3f" $position $name $direction $layer \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr position
}
close $file
