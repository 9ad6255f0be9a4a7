# setup slack at SS of the paths from the classifier's class registers and coherence compare to the weights unit's
# address register, on a final database and its hand-off extraction: release 1.3's before a cluster was chosen
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.handoff.spef

set ends [get_pins -of_objects [get_cells -hierarchical u_weights.addr_q*] -filter "name == D"]
foreach source {angle_q strong_4_q spread_q product_q wset_q} {
  set from [get_pins -of_objects [get_cells -hierarchical u_classify.${source}*] -filter "name == CLK"]
  foreach path [find_timing_paths -from $from -to $ends -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    puts [format "path %-10s %-40s -> %-34s %7.1f ps" $source [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
foreach path [find_timing_paths -to $ends -path_delay min -group_path_count 6 -endpoint_path_count 1] {
  puts [format "hold %-40s -> %-34s %7.1f ps" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
