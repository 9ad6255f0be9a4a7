# worst setup slack at SS of each path group, and the threshold voltage mix, on one saved stage: placement with
# ideal clocks and placement parasitics, the tree with its propagated clocks, global routes with their estimates,
# and the final layout with its extraction
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/[dict get {place 3_4_detail_place.odb cts 4_1_cts.odb global_route 5_1_global_route.odb final 6_final.odb} $stage]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$stage ne "place"} {
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  # port delays count from the mean arrival of the built tree, so the constraints are read again
  read_sdc $::env(SDC_FILE)
}
switch $stage {
  place - cts {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  final {read_spef $::env(RESULTS_DIR)/6_final.spef}
}

proc group_slack {name args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "group $name: no path"
  }
  set path [lindex $paths 0]
  puts [format "group %-12s %7.1f ps  %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
group_slack all
group_slack classifier -to [get_pins -hierarchical u_classify.*/D]
group_slack convolution -to [get_pins -hierarchical u_conv.*/D]
group_slack sram_out -from [get_pins -hierarchical *u_ram/rd_out*]
group_slack sram_in -to [get_pins -hierarchical {*u_ram/addr_in* *u_ram/wd_in* *u_ram/we_in *u_ram/ce_in}]
group_slack port_in -from [all_inputs -no_clocks]
group_slack port_out -to [all_outputs]
group_slack gate_enable -to [get_pins -of_objects $gates -filter "name == ENA"]

# threshold voltage of every standard cell but fill and taps, by the suffix of its name
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
