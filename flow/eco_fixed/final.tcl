# the fixed layout read back from its DEF: database, netlist, extraction and timing at both corners
set both_corners 1
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_def $::env(ECO_FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

check_placement

# the supply terminals go last again, where release 1.3's database holds them, so that its abstract lists the pins
# in the same order
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set special [$bterm isSpecial]
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
