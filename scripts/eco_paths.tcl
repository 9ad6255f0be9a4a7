foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)

# the functional mode at one corner on the sign-off's extraction, with the constraints and derates that it timed
# the sign-off writes its constraints in ns and pF, and the cell libraries are in ps and fF
set_cmd_units -time ns -capacitance pF
read_sdc $::env(PATHS_SDC)
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

# the paths that the fix made or lengthened: into the used spare flops, into the class bits of the weights unit's
# address register, and out of the used spare flops
set flops [get_cells {spare_12_flop spare_18_flop spare_19_flop}]
set ends [concat [get_pins -of_objects $flops -filter "name == D"] \
  [get_pins -of_objects [get_cells {u_weights.addr_q[0]$_DFFE_PP_ u_weights.addr_q[1]$_DFFE_PP_ u_weights.addr_q[2]$_DFFE_PP_ u_weights.addr_q[3]$_DFFE_PP_}] -filter "name == D"]]
foreach side {max min} {
  foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay $side -group_path_count 1] 0]
    puts [format "path %s %s %-40s from %-48s %8.1f ps" $::env(PATHS_CORNER) $side [get_full_name $end] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  set path [lindex [find_timing_paths -from [get_pins -of_objects $flops -filter "name == CLK"] -path_delay $side -group_path_count 1] 0]
  puts [format "path %s %s %-40s from %-48s %8.1f ps" $::env(PATHS_CORNER) $side [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
