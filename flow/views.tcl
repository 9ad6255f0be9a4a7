source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb

# what a router adds to the files that it writes is taken out by the hook, where one is given
proc clean_view_file {path} {
}
if {[info exists ::env(VIEW_HOOKS)]} {
  source $::env(VIEW_HOOKS)
}

set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
set design $::env(DESIGN_NAME)
file mkdir $views

# a later release writes its views under a name of its own, for the same cell
set name $design
if {[info exists ::env(VIEW_NAME)]} {
  set name $::env(VIEW_NAME)
}

# constraints without the ports' driving cell, which the timing model would count into every arc
set constraints [file dirname $::env(SDC_FILE)]
set view_constraints $::env(RESULTS_DIR)/view_constraints/$corner
file mkdir $view_constraints
foreach path [glob $constraints/*.sdc] {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set file [open $view_constraints/[file tail $path] w]
  puts -nonewline $file $text
  close $file
}

# timing on the final extraction, with scan_en free as in the layout flow, so that every port has its arcs
set ::clock_tree_built 1
read_sdc $view_constraints/[file tail $::env(SDC_FILE)]
source $platform/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.handoff.spef
report_clock_latency -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# one corner a session, or the fast model takes the slow clock-to-output
write_timing_model -library_name ${name}_$corner -cell_name $design $views/${name}_$corner.lib
clean_view_file $views/${name}_$corner.lib

# the abstract and the pin list are the same at every corner, so the slow session alone writes them
if {$corner ne "ss"} {
  exit
}

# every layer that the block uses is blocked over its whole area, so the parent routes nothing across it
# and reaches the signal pins at the north edge and the supply pins on m8 and m9
write_abstract_lef -bloat_occupied_layers $views/$name.lef
clean_view_file $views/$name.lef

# signal pins from west to east, in um
set block [ord::get_db_block]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $x $y [$bterm getName] [$bterm getIoType] $layer]
}
set file [open $views/$name.pins.tsv w]
puts $file "position\tpin\tdirection\tlayer\tx\ty"
set position 0
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x y name direction layer
  puts $file [format "%d\t%s\t%s\t%s\t%.3f\t%.3f" $position $name $direction $layer \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr position
}
close $file
