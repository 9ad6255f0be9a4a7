set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
set design $::env(DESIGN_NAME)

# a later release reads its own mode constraints, which source the common port constraints, and writes under its name
set name $design
if {[info exists ::env(VIEW_NAME)]} {
  set name $::env(VIEW_NAME)
}
set constraints [file dirname $::env(SDC_FILE)]
file mkdir $views

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(RESULTS_DIR)/6_final.def
read_spef $::env(RESULTS_DIR)/6_final.handoff.spef

# the functional constraints as the sign-off reads them, with the port-budget script choosing the reference register
set ::clock_tree_built 1
read_sdc $constraints/$name.func.sdc

# the arrival that the port budgets count from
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
  set file [open $constraints/$name.$mode.sdc]
  set text [read $file]
  close $file
  regsub -line {^source .*ports\.sdc.*\n} $text {} text
  if {[regexp -line {^source } $text line]} {
    error "$mode constraints source another file: $line"
  }
  set file [open $views/$name.$mode.$corner.sdc w]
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

