read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# the sign-off writes its effective constraints in ns, and the libraries are in ps
set ::clock_tree_built 1
set_cmd_units -time ns
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ps
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

report_checks -to [get_pins $::env(CHECK_PIN)] -path_delay $::env(CHECK_SIDE) -format full -digits 1
