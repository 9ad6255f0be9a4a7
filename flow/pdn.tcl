source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_4_tapcell.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps down to the rails, and the mesh whose straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# m6 and m8 run alike, so m6 joins the m9 straps by stacks whose m7 and m8 landings are the only m7 supply metal
# wider cut pitches than the defaults keep the v6 and v8 cuts apart as the rules ask, and two columns of cuts
# keep each m7 landing under the deck's largest m7 width of 0.64 um
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the srams' supply pins run on m4 under the m5 straps
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(RESULTS_DIR)/2_5_pdn.odb
