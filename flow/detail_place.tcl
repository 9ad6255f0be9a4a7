source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/3_3_repair.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
power_pricing

detailed_placement
optimize_mirroring
check_placement
check_supplies
check_constraints

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1

# sram reads and writes, classifier stages and stream ports
report_checks -path_delay max -from [get_pins *u_ram/rd_out*] -group_path_count 3 -format end
report_checks -path_delay max -to [get_pins {*u_ram/addr_in* *u_ram/wd_in* *u_ram/we_in *u_ram/ce_in}] -group_path_count 3 -format end
report_checks -path_delay max -to [get_pins u_classify.*/D] -group_path_count 3 -format end
report_checks -path_delay max -from [get_ports {in_* out_ready}] -group_path_count 3 -format end
report_checks -path_delay max -to [get_ports {out_* in_ready}] -group_path_count 3 -format end
report_design_area
report_cell_usage

write_db $::env(RESULTS_DIR)/3_4_detail_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
