set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# the whole block
report_corners
report_checks -path_delay max -corner ss -digits 1
report_checks -path_delay min -corner ff -digits 1
report_checks -path_delay min -corner ss -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every cell of the edit, by the worst path through it
set cells [get_cells {*bilinear*}]
puts [format "%-42s %-22s %9s %9s %9s" cell master "setup ss" "hold ff" "hold ss"]
foreach cell $cells {
  set slacks {}
  foreach {corner side} {ss max ff min ss min} {
    set path [lindex [find_timing_paths -through $cell -path_delay $side -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
  }
  puts [format "%-42s %-22s %9s %9s %9s" [get_full_name $cell] [get_property $cell ref_name] {*}$slacks]
}
report_checks -path_delay max -corner ss -through $cells -digits 1
report_checks -path_delay min -corner ff -through $cells -digits 1
report_checks -path_delay min -corner ss -through $cells -digits 1
report_checks -path_delay max -corner ss -through $cells -group_path_count 20 -format end
report_checks -path_delay min -corner ff -through $cells -group_path_count 20 -format end
