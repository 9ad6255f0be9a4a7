set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
power_pricing

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $m6_routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners

# repair on the routed estimates, with the routes of changed nets redone
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_corners
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
check_antennas
report_design_area

global_connect
check_supplies
write_db $::env(RESULTS_DIR)/5_1_global_route.odb
