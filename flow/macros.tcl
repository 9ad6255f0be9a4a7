source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

# macros by master, in the order of their instance names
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
set weight_banks [macros_of $weight_bank_master]
if {[llength $line_buffers] != 5 || [llength $weight_banks] != $weight_bank_count} {
  error "expected 5 line-buffer and $weight_bank_count weight-bank srams ($weight_bank_master),\
    found [llength $line_buffers] and [llength $weight_banks]"
}
if {$weight_bank_count > 2 * $weight_bank_stack} {
  error "$weight_bank_count weight banks do not fit two stacks of $weight_bank_stack"
}

# the macros' m4 pins land on tracks when their origin is on the m4 pitch
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set south [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]

# line buffers from the west edge: the even ones are mirrored so that each pair faces one pin channel, which is kept for
# routes. With a shared lane set, the fifth faces east into the channel of the west bank column and keeps that lane
set shared_lane [info exists shared_channel_lane]
set x $core_lx
set index 0
foreach inst $line_buffers {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orient
  set x [expr {$x + $width}]
  if {$orient eq "MY"} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set lane [expr {$shared_lane && $index == 4 ? $shared_channel_lane : $line_buffer_channel}]
    create_blockage -region [list $x $south [expr {$x + $lane}] [expr {$south + $height}]] -soft
    if {!$shared_lane || $index < 4} {
      set x [expr {$x + $line_buffer_channel}]
    }
  }
  incr index
}

# weight banks in two columns at the east edge, each column a stack from the south edge and west of its own pin
# channel; a shared channel takes the rest of the width between the line buffers and the west column
set bank_w [ord::dbu_to_microns [[[lindex $weight_banks 0] getMaster] getWidth]]
set bank_h [ord::dbu_to_microns [[[lindex $weight_banks 0] getMaster] getHeight]]
set east_column [expr {$core_ux - $bank_w}]
set west_column [expr {$east_column - $weight_bank_channel - $bank_w}]
if {$shared_lane} {
  set shared [expr {$west_column - $x}]
  if {$shared < $weight_bank_channel + $shared_channel_lane - 0.01} {
    error [format "shared channel of %.2f um, less than %.2f um" $shared [expr {$weight_bank_channel + $shared_channel_lane}]]
  }
  puts [format "line buffers end at x = %.3f um; shared channel %.3f um; bank columns at x = %.3f and %.3f um" \
    $x $shared $west_column $east_column]
}
set index 0
foreach inst $weight_banks {
  set column [expr {$index < $weight_bank_stack ? $west_column : $east_column}]
  set y [expr {$south + ($index % $weight_bank_stack) * ($bank_h + $weight_bank_gap)}]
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
