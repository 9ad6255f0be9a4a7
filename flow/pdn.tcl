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

# the srams' supply pins run on m4 under the m5 straps. Where a bank pitch is set, the weight banks get m5 straps of
# their own at that pitch in place of the core's, so that their m4 supply pins meet more m5 straps, joined to m6 above
if {![info exists bank_m5_strap_pitch]} {
  define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE
  add_pdn_connect -grid srams -layers {M4 M5}
} else {
  define_pdn_grid -name line_buffers -macro -cells {fakeram_256x128} -voltage_domains CORE
  add_pdn_connect -grid line_buffers -layers {M4 M5}
  define_pdn_grid -name weight_banks -macro -cells $weight_bank_master -voltage_domains CORE
  add_pdn_stripe -grid weight_banks -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $bank_m5_strap_pitch \
    -offset $m5_strap_offset
  add_pdn_connect -grid weight_banks -layers {M4 M5}
  add_pdn_connect -grid weight_banks -layers {M5 M6}
}

pdngen

# a speed grade may widen the m6 straps of the logic band, which lie wholly above the macros and so away from the
# weight banks' pin channel; each strap grows away from its pair's other rail, so the gap between them stays
if {[info exists m6_band_width]} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + [ord::microns_to_dbu $macro_halo])}]
    }
  }
  set grow [ord::microns_to_dbu [expr {$m6_band_width - $m6_strap_width}]]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "STRIPE"} continue
        if {[$box yMin] < $band_bottom} continue
        lappend straps [list $net $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set widened 0
  foreach strap $straps {
    lassign $strap net swire box x0 y0 x1 y1
    # the other rail's strap of the pair lies within the pair's spacing, above or below
    set below 0
    foreach other $straps {
      lassign $other other_net - - - other_y0 - other_y1
      if {$other_net ne $net && $other_y1 <= $y0 && $y0 - $other_y1 < [ord::microns_to_dbu 1.0]} {
        set below 1
      }
    }
    if {$below} {
      set y1 [expr {$y1 + $grow}]
    } else {
      set y0 [expr {$y0 - $grow}]
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
    incr widened
  }
  puts [format "m6 band: %d straps widened to %.3f um above y = %.2f um" $widened $m6_band_width [ord::dbu_to_microns $band_bottom]]
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(RESULTS_DIR)/2_5_pdn.odb
