source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_6_pins.odb

# the netlist as it enters placement, scan flops and taps included
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]

# the die is the 1.5:1 rectangle on whole rows and sites, with its core inside the margins,
# so the row count is kept even and the die width follows from the die height
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set best {}
for {set rows 2} {$rows * $row_height < 2 * sqrt($core_area)} {incr rows 2} {
  set die_sites [expr {$die_aspect * ($rows + 2 * $margin_rows) * $row_height / $site_width}]
  if {abs($die_sites - round($die_sites)) > 1e-6} continue
  set sites [expr {round($die_sites) - 2 * $margin_sites}]
  set error [expr {abs($rows * $row_height * $sites * $site_width - $core_area)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $rows $sites]
  }
}
lassign $best error rows sites

# a derived level whose slot is given by a largest die area takes the largest such die in place of the starting
# utilization
if {[info exists max_die_area]} {
  set best {}
  for {set rows 2} {$rows * $row_height < 2 * sqrt($max_die_area)} {incr rows 2} {
    set die_sites [expr {$die_aspect * ($rows + 2 * $margin_rows) * $row_height / $site_width}]
    if {abs($die_sites - round($die_sites)) > 1e-6} continue
    set area [expr {($rows + 2 * $margin_rows) * $row_height * round($die_sites) * $site_width}]
    if {$area <= $max_die_area} {
      set best [list $rows [expr {round($die_sites) - 2 * $margin_sites}] $area]
    }
  }
  lassign $best rows sites area
  set rule [format "die area rule         at most %.1f um^2, largest 1.5:1 die taken" $max_die_area]
}

set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
set die_w [expr {$core_w + 2 * $margin_sites * $site_width}]
set die_h [expr {$core_h + 2 * $margin_rows * $row_height}]
puts [format "standard cells        %d" $cells]
puts [format "cell area             %.1f um^2" $cell_area]
puts [format "macro area            %.1f um^2" $macro_area]
if {![info exists max_die_area]} {
  puts [format "core area at %.0f%%     %.1f um^2" [expr {100 * $start_utilization}] $core_area]
}
puts [format "core                  %.3f x %.3f um, %d rows of %d sites, %.1f um^2" $core_w $core_h $rows $sites [expr {$core_w * $core_h}]]
puts [format "die                   %.3f x %.3f um, %.1f um^2" $die_w $die_h [expr {$die_w * $die_h}]]
if {[info exists rule]} {
  puts $rule
}
puts [format "starting utilization  %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts "settings              core_rows $rows core_sites $sites"
if {$rows != $core_rows || $sites != $core_sites} {
  puts "outline differs from the settings: core_rows $core_rows core_sites $core_sites"
}
