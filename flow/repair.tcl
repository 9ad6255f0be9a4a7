source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/$repair_start
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
power_pricing
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup

global_connect
report_design_area
check_supplies -floorplanning
write_db $::env(RESULTS_DIR)/3_3_repair.odb
