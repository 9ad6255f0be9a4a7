source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_5_pdn.odb

# the switch's order from west to east, bits ascending
set groups {
  {in_valid in_ready in_cfg}
  {in_data[*]}
  {out_data[*]}
  {out_valid out_ready}
  {clk rst_n scan_en scan_in[*] scan_out[*]}
}
set block [ord::get_db_block]
set order {}
foreach group $groups {
  set names {}
  foreach pattern $group {
    set bits [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $bits]
  }
  lappend order $names
}
set count [llength [concat {*}$order]]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$count != $signals} {
  error "$count ordered pins against $signals signal ports"
}

# one pitch within a group and a wider gap between groups, centred on the north edge
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set span [expr {($count - 1) * $pin_pitch + ([llength $order] - 1) * $pin_group_gap}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternX 0] origin lines step
set origin [ord::dbu_to_microns $origin]
set track [ord::dbu_to_microns $step]
set x [expr {$origin + round((($die_w - $span) / 2 - $origin) / $track) * $track}]
foreach names $order {
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_h] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $pin_group_gap}]
}

write_db $::env(RESULTS_DIR)/2_6_pins.odb
