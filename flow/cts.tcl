set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/3_4_detail_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
power_pricing
estimate_parasitics -placement

# the tree from the clk pin, with the clock gates as the roots of their register groups
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_bounds $clock_max_skew $clock_max_slew] {*}$clock_tree_options
set_propagated_clock [all_clocks]

# port delays count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_corners

# setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_cell_usage

global_connect
check_supplies
write_db $::env(RESULTS_DIR)/4_1_cts.odb
