# spare cells for a later metal-only fix, in a stage of its own after scan stitching and before
# repair. Each cluster holds the cells of spare_cells around one point, every input tied low by the cluster's own tie
# cell, every output free. The gates and ties are dont_touch, so that repair neither sizes nor removes them; the
# flop is left free, since a dont_touch flop stops the tree builder, and its clock, scan enable, scan input and data
# are tied, so that it is in no chain and no clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
set core [$block getCoreArea]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_h [$site getHeight]
set site_w [$site getWidth]

# areas a cluster may not touch: the macros with their halo and two more microns for the cluster's own width, the
# placement blockages that keep the line buffers' lanes, and the next-weight registers at the banks' read pins
set keep_out {}
set margin [dbu [expr {$macro_halo + 2.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
# a lane's mouth above the line buffers counts with the lane, up to the macros' keep-out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set pad [dbu 2.0]
  lappend keep_out [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $margin}]]
}
set registers 0
set keep [dbu $spare_keepout]
foreach inst [$block getInsts] {
  if {[string match "u_weights.g_next*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    incr registers
  }
}
if {$registers == 0} {
  error "no next-weight register found"
}
puts "keep-out boxes: [llength $keep_out], of which $registers next-weight registers"

# candidate points on a 1 um grid of the core, two microns inside its edge, outside every keep-out box
proc free {x y} {
  foreach box $::keep_out {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return 0
    }
  }
  return 1
}
set step [dbu 1.0]
set edge [dbu 3.0]
set candidates {}
for {set x [expr {[$core xMin] + $edge}]} {$x < [$core xMax] - $edge} {incr x $step} {
  for {set y [expr {[$core yMin] + $edge}]} {$y < [$core yMax] - $edge} {incr y $step} {
    if {[free $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "candidate points: [llength $candidates]"

# the clusters spread evenly: each next point is the candidate farthest from every point chosen so far, starting
# from the candidate nearest the core's south-west corner
set clusters [expr {$spare_columns * $spare_rows}]
set first [lindex [lsort -integer -index 0 [lmap point $candidates { list [expr {[lindex $point 0] + [lindex $point 1]}] {*}$point }]] 0]
set chosen [list [lrange $first 1 2]]
set nearest {}
foreach point $candidates {
  lassign $point x y
  lappend nearest [expr {hypot($x - [lindex $first 1], $y - [lindex $first 2])}]
}
while {[llength $chosen] < $clusters} {
  set best -1
  set best_d -1
  set index 0
  foreach d $nearest {
    if {$d > $best_d} {
      set best_d $d
      set best $index
    }
    incr index
  }
  lassign [lindex $candidates $best] bx by
  lappend chosen [list $bx $by]
  set updated {}
  foreach point $candidates d $nearest {
    lassign $point x y
    lappend updated [expr {min($d, hypot($x - $bx, $y - $by))}]
  }
  set nearest $updated
}
puts [format "spare clusters: %d, nearest pair %.1f um apart" $clusters [um [expr {round($best_d)}]]]

# each cluster: the tie, then the cells on two rows from its point, on the site grid
proc master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no master $name"
}
set made 0
set index 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $point px py
  set prefix [format "spare_%02d" $index]
  set row_y [expr {[$core yMin] + (($py - [$core yMin]) / $row_h) * $row_h}]
  set x0 [expr {[$core xMin] + (($px - [$core xMin]) / $site_w) * $site_w - [dbu 1.5]}]
  set tie [odb::dbInst_create $block [master $spare_tie] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  set cells [concat [list tie $tie] {}]
  foreach {role name} $spare_cells {
    set inst [odb::dbInst_create $block [master $name] ${prefix}_$role]
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {[$term isInputSignal]} {
        $term connect $net
      }
    }
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
    lappend cells $role $inst
  }
  $tie setDoNotTouch 1

  # half the cells on the point's row, half on the row above, each row from x0 eastward
  set x $x0
  set y $row_y
  set count 0
  foreach {role inst} $cells {
    if {$count == 6} {
      set x $x0
      set y [expr {$row_y + $row_h}]
    }
    set orient [expr {(($y - [$core yMin]) / $row_h) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr count
    incr made
  }
  puts [format "%s at %.2f %.2f um" $prefix [um $x0] [um $row_y]]
  incr index
}
global_connect
puts "spare cells: $made in $index clusters"

check_supplies -floorplanning
write_db $::env(RESULTS_DIR)/3_2_spares.odb
