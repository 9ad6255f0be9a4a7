source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
set_dont_use $dont_use

# die and core on whole rows and sites
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
if {abs($die_w / $die_h - $die_aspect) > 1e-6} {
  error "die of $die_w x $die_h um misses the aspect $die_aspect"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
