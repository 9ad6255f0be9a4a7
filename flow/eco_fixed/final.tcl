# the fixed layout read back from its DEF: database, netlist, extraction and timing at both corners
set both_corners 1
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_def $::env(ECO_FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
