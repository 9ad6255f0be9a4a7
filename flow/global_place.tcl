source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/2_6_pins.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
power_pricing

global_placement -timing_driven -routability_driven -density $place_density

report_design_area
check_supplies -floorplanning
write_db $::env(RESULTS_DIR)/3_1_global_place.odb
