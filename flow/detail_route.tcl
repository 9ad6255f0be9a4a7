set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

check_antennas
write_db $::env(RESULTS_DIR)/5_2_detail_route.odb
