source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RESULTS_DIR)/3_1_global_place.odb

set block [ord::get_db_block]
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the chains fan out from the middle of the scan ports
set chains [llength [get_ports scan_in[*]]]
set ports_x 0.0
set ports_y 0.0
foreach port [concat [get_ports scan_in[*]] [get_ports scan_out[*]]] {
  lassign [centre [[$block findBTerm [get_full_name $port]] getBBox]] x y
  set ports_x [expr {$ports_x + $x / (2 * $chains)}]
  set ports_y [expr {$ports_y + $y / (2 * $chains)}]
}

# flops by bearing from the ports, cut into sectors of equal count
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre [$inst getBBox]] x y
    set bearing [expr {atan2($y - $ports_y, $x - $ports_x)}]
    set distance [expr {hypot($x - $ports_x, $y - $ports_y)}]
    lappend flops [list $bearing $distance $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]

# each sector runs out along one half and back along the other, in bands that alternate direction
set band [ord::microns_to_dbu $scan_band]
set start 0
set file [open $::env(RESULTS_DIR)/3_2_scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tinverted"
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set sector [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order {}
  foreach part [list [lrange $sector 0 [expr {$half - 1}]] [lrange $sector $half end]] outward {1 0} {
    set keyed {}
    foreach flop $part {
      lassign $flop bearing distance inst
      set ring [expr {int($distance / $band)}]
      set sweep [expr {$ring % 2 ? -$bearing : $bearing}]
      lappend keyed [list [expr {$outward ? $ring : -$ring}] [expr {$outward ? $sweep : -$sweep}] $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }
  }

  # scan_in to the first flop, each QN to the next SI, the last QN to scan_out
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $file "$chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    incr position
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  puts "chain $chain: $length flops, scan_out [expr {$length % 2 ? "inverted" : "true"}]"

  # the tie that held scan_out low goes once nothing else reads it
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    foreach term [$tied getITerms] {
      if {![$term isOutputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach term [$tied getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}
close $file

# the scan inputs are endpoints only now
read_sdc $::env(SDC_FILE)
check_constraints

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
