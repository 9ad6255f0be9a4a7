source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/5_3_eco.odb

# every gap in every row, taps kept
filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $::env(RESULTS_DIR)/6_1_fill.odb
