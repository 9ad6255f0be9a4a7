# the compact derivative's macro rows: five line buffers in mirrored pairs on 8.4 um lanes in the west half, the fifth
# facing east into the channel that it shares with the west bank column, and two bank columns in the east half
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set line_buffers [macros_of fakeram_256x128]
set weight_banks [macros_of fakeram7_64x256]
if {[llength $line_buffers] != 5 || [llength $weight_banks] != 4} {
  error "expected 5 line-buffer and 4 weight-bank srams, found [llength $line_buffers] and [llength $weight_banks]"
}

# the macros' m4 pins land on tracks when their origin is on the m4 pitch
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set south [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]

# line buffers from the west edge: the even ones are mirrored, so that lb0 and lb1, and lb2 and lb3, face one lane,
# which a soft blockage keeps for routes; lb4 faces east into the shared channel, where its own share is kept too
set x $core_lx
set index 0
foreach inst $line_buffers {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orient
  set x [expr {$x + $width}]
  if {$orient eq "MY"} {
    set lane [expr {$index == 4 ? $shared_channel_lane : $line_buffer_channel}]
    create_blockage -region [list $x $south [expr {$x + $lane}] [expr {$south + $height}]] -soft
    if {$index < 4} {
      set x [expr {$x + $line_buffer_channel}]
    }
  }
  incr index
}
set line_buffers_end $x

# bank columns against the east edge: the east column west of its own 15 um channel, the west column west of the
# shared channel, which takes the rest of the width
set bank_w [ord::dbu_to_microns [[[lindex $weight_banks 0] getMaster] getWidth]]
set bank_h [ord::dbu_to_microns [[[lindex $weight_banks 0] getMaster] getHeight]]
set east_column [expr {$core_ux - $bank_w}]
set west_column [expr {$east_column - $weight_bank_channel - $bank_w}]
set shared [expr {$west_column - $line_buffers_end}]
if {$shared < $weight_bank_channel + $shared_channel_lane - 0.01} {
  error [format "shared channel of %.2f um, less than %.2f um" $shared [expr {$weight_bank_channel + $shared_channel_lane}]]
}
puts [format "line buffers end at x = %.3f um; shared channel %.3f um; bank columns at x = %.3f and %.3f um" \
  $line_buffers_end $shared $west_column $east_column]
set index 0
foreach inst $weight_banks {
  set column [expr {$index < 2 ? $west_column : $east_column}]
  set y [expr {$south + ($index % 2) * ($bank_h + $weight_bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list $column $y] -orientation R0
  incr index
}

foreach inst [concat $line_buffers $weight_banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
write_db $::env(RESULTS_DIR)/2_2_macros.odb
