foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# the handed-off constraints alone, timed as the sign-off times a mode at one corner
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# the worst path of every endpoint, kept where it starts or ends at a port
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
set out [open $::env(HANDOFF_OUT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {![dict exists $ports $endpoint] && ![dict exists $ports $startpoint]} continue
    puts $out [format "%s\t%s\t%s\t%.4f" $side $endpoint $startpoint [get_property $end slack]]
  }
}
close $out
