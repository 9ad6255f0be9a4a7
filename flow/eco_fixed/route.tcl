# new branches of the metal-only fix, routed in a scratch session on the cut layout: every wire that exists becomes a
# special wire of its own net, so that the router neither moves nor rips it, and only the pins of the task list stay
# on the nets to route, the new pins with one old pin each, whose wiring the branch then meets
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_def $::env(ECO_CUT_DEF)

set block [ord::get_db_block]
set tasks [dict create]
set joins [dict create]
set file [open $::env(ECO_TASKS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] net inst pin role
  if {$role eq "join"} {
    dict set joins $net [list $inst {*}$pin]
  } else {
    dict lappend tasks $net [list $inst $pin]
  }
}
close $file

# held wires: each net's shapes are read and its wire taken away; every other net holds them as special wires at
# once, a net with new pins only after global routing, which routes no net that has special wires
proc hold {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    lassign $item kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $layer $x1 $y1 NONE
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
}
set shape [odb::dbShape]
set held 0
set later [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        lappend shapes [list via [$shape getTechVia] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  set name [$net getName]
  if {![dict exists $tasks $name]} {
    if {$shapes ne {}} {
      hold $net $shapes
    }
    if {![$net isSpecial]} {
      $net setSpecial
    }
    continue
  }

  # a net to route keeps its new pins; one that has wires meets them through a terminal on one of its segments
  set keep [dict get $tasks $name]
  foreach iterm [$net getITerms] {
    set pin [list [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    if {$pin ni $keep} {
      $iterm disconnect
    }
  }
  if {[llength [$net getITerms]] != [llength $keep]} {
    error "$name: [llength [$net getITerms]] new pins on the net, [llength $keep] listed"
  }
  if {$shapes eq {}} continue
  if {![dict exists $joins $name]} {
    error "$name: has wires but no terminal to meet them"
  }
  lassign [dict get $joins $name] layer_name x1 y1 x2 y2
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bterm [odb::dbBTerm_create $net "eco_join_$name"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  dict set later $name $shapes
}
puts "held nets $held, nets to route [dict size $tasks], of which [dict size $later] meet old wires"

# new branches on m2 to m5 only, so that v5 and every mask above keep their shapes
set reports $::env(ECO_DIR)
set_routing_layers -signal M2-M5
global_route -congestion_report_file $reports/congestion.rpt -verbose
dict for {name shapes} $later {
  hold [$block findNet $name] $shapes
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -droute_end_iter 4 -output_drc $reports/route_drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
