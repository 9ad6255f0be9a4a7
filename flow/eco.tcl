set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
power_pricing

# timing on the extracted routes
read_spef $::env(RESULTS_DIR)/5_2_detail_route.spef
report_corners
report_check_types -max_slew -max_capacitance -violators

# repairs on the routed design, with the routes of changed nets redone
set reports $::env(RESULTS_DIR)/reports
global_route -start_incremental
if {$eco_recover_power > 0} {
  repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin
}
repair_design {*}$eco_repair_design_options
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

report_corners
check_antennas
report_design_area
global_connect
check_supplies
write_db $::env(RESULTS_DIR)/5_3_eco.odb
