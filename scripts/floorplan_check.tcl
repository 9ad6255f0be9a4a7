source [file join [file dirname [info script]] .. flow settings.tcl]
set max_utilization 0.60

# a derived build is held to its own settings, read after the common ones as in every stage
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc layer_number {name} {
  expr {[string match M* $name] ? [string range $name 1 end] : 0}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"
if {abs($aspect - $die_aspect) > 1e-3} {
  fail "die aspect [format %.4f $aspect], not $die_aspect"
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts "utilization [format %.1f [expr {100 * $utilization}]]%"
if {![info exists max_die_area] && $utilization > $max_utilization} {
  fail "utilization [format %.3f $utilization] over $max_utilization"
}

# a build with a die area limit is held to its own rows, sites, margins and area in place of the utilization cap
if {[info exists max_die_area]} {
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    fail "no rows in the layout"
  } else {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    if {[$core dx] % $site_width || [$core dy] % $row_height} {
      fail "core [um [$core dx]] x [um [$core dy]] um not on whole sites and rows"
    }
    set rows [expr {[$core dy] / $row_height}]
    set sites [expr {[$core dx] / $site_width}]
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    puts "die area [format %.1f $die_area] um2 of at most $max_die_area, core $rows rows by $sites sites"
    if {$rows != $core_rows || $sites != $core_sites} {
      fail "core of $rows rows by $sites sites, not $core_rows by $core_sites"
    }
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
      [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
    set expected [list [expr {$margin_sites * $site_width}] [expr {$margin_sites * $site_width}] \
      [expr {$margin_rows * $row_height}] [expr {$margin_rows * $row_height}]]
    if {$margins != $expected} {
      fail "core margins [lmap margin $margins { um $margin }] um, not $margin_sites sites and $margin_rows rows a side"
    }
    if {$die_area > $max_die_area} {
      fail "die area [format %.1f $die_area] um2 over $max_die_area"
    }
  }
}

# macros: count, orientation, grid, south edge and halves
set channel_of [dict create fakeram_256x128 $line_buffer_channel $weight_bank_master $weight_bank_channel]
set half [expr {([$core xMin] + [$core xMax]) / 2}]
set grid [expr {round([$tech getManufacturingGrid])}]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_lines m4_step
foreach master [dict keys $channel_of] count [list 5 $weight_bank_count] {
  set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
  if {$found != $count} {
    fail "$found $master macros, not $count"
  }
}
set tops [lmap inst $macros { [$inst getBBox] yMax }]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $channel_of $master]} {
    fail "$name is a $master, neither a line buffer nor a $weight_bank_master weight bank"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name is turned to $orient"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name off the manufacturing grid"
  }
  set pin [[$inst findITerm clk] getBBox]
  if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step} {
    fail "$name has its m4 pins off the tracks"
  }
  set stacked 0
  foreach top $tops {
    set gap [expr {[$box yMin] - $top}]
    if {$gap >= 0 && $gap <= [ord::microns_to_dbu $weight_bank_gap]} {
      set stacked 1
    }
  }
  if {[$box yMin] - [$core yMin] > $m4_step && !$stacked} {
    fail "$name neither on the south edge nor on another macro"
  }
  if {[info exists macro_zones]} {
    if {![dict exists $macro_zones $master]} {
      fail "$name has no zone for $master"
    } else {
      lassign [lmap value [dict get $macro_zones $master] { ord::microns_to_dbu $value }] zx0 zy0 zx1 zy1
      if {[$box xMin] < $zx0 || [$box yMin] < $zy0 || [$box xMax] > $zx1 || [$box yMax] > $zy1} {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
        fail "$name at $corners outside its zone [dict get $macro_zones $master] um"
      }
    }
  } else {
    if {$master eq "fakeram_256x128" && [$box xMax] > $half} {
      fail "$name line buffer beyond the west half"
    }
    if {$master eq $weight_bank_master && [$box xMin] < $half} {
      fail "$name weight bank beyond the east half"
    }
  }

  # the pin edge faces a free channel of the macro's width
  set channel [ord::microns_to_dbu [dict get $channel_of $master]]
  if {$orient in {R0 MX}} {
    set lane [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $lane lx ly ux uy
  if {$lx < [$core xMin] || $ux > [$core xMax]} {
    fail "$name pin channel leaves the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $ux && [$obox xMax] > $lx && [$obox yMin] < $uy && [$obox yMax] > $ly} {
      fail "$name pin channel narrower than [dict get $channel_of $master] um at [$other getName]"
    }
  }
}

# halos: no cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro halos"
}

# supplies: every supply pin on a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        fail "[$inst getName]/[[$term getMTerm] getName] on no $type net"
      }
    }
  }
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more supply pins unconnected"
}

# routing layers: signals up to m7, supply pins on the mesh, m7 supply metal only as via landings
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] bottom top
  if {[layer_number $top] > 7} {
    fail "routing layers $range reach above M7"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      if {max([$wire getDX], [$wire getDY]) > [ord::microns_to_dbu $mesh_strap_width]} {
        fail "[$net getName] strap on M7"
        break
      }
    }
  }
}

# pins: all on the north edge in the switch's order, bits ascending, on a signal layer
set order {in_valid in_ready in_cfg}
foreach {bus width} {in_data 40 out_data 80} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend order $bus\[$bit\]
  }
}
lappend order out_valid out_ready clk rst_n scan_en
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend order $bus\[$bit\]
  }
}
set last -1
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name not placed as one pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] < 1 || [layer_number $layer] > 7} {
    fail "$name on $layer"
  }
  if {[$box yMax] != [$die yMax]} {
    fail "$name not on the north edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last} {
    fail "$name out of order"
  }
  set last $x
}
set signals 0
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    incr signals
  }
}
if {$signals != [llength $order]} {
  fail "$signals signal ports, not [llength $order]"
}

# eco map: the spare cells that a metal-only change uses, which are held to the rules of ordinary cells
set eco_map [expr {[info exists ::env(CHECK_ECO_MAP)] && $::env(CHECK_ECO_MAP) ne ""}]
set used_spares [dict create]
if {$eco_map} {
  set file [open $::env(CHECK_ECO_MAP)]
  set header {}
  set rows 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [lmap field [split $line \t] { string trim $field }]
    if {$header eq ""} {
      set header $fields
      if {$header ne {cell master pin old_net new_net reason}} {
        fail "eco map header is not: cell master pin old_net new_net reason"
      }
      continue
    }
    incr rows
    if {[llength $fields] != 6 || "" in $fields} {
      fail "eco map row $rows has not six filled fields"
      continue
    }
    lassign $fields cell master
    if {[string match spare_* $cell]} {
      dict set used_spares $cell $master
    }
  }
  close $file
  if {$rows == 0} {
    fail "eco map $::env(CHECK_ECO_MAP) has no rows"
  }
  dict for {cell master} $used_spares {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      fail "eco map names $cell, which is not in the layout"
    } elseif {[[$inst getMaster] getName] ne $master} {
      fail "eco map gives $cell as $master, the layout as [[$inst getMaster] getName]"
    }
  }
  if {![info exists ::env(CHECK_CHAINS)]} {
    fail "eco map given without a chain file"
  }
}

# scan: every flop a scan flop, in balanced chains from scan_in to scan_out, with the spare cells set apart by name
# and the used ones among the scan flops
set scan_flops {}
set spare_flops {}
set spare_gates {}
set spare_ties 0
set used_flops {}
set used_gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "$name is a $master, not a scan flop"
  } elseif {![string match spare_* $name]} {
    if {[string match SDFH* $master]} {
      dict set scan_flops $name 0
    }
  } elseif {[string match SDFH* $master] && [dict exists $used_spares $name]} {
    dict set scan_flops $name 0
    lappend used_flops $inst
  } elseif {[string match SDFH* $master]} {
    lappend spare_flops $inst
  } elseif {[string match TIE* $master]} {
    incr spare_ties
  } elseif {[dict exists $used_spares $name]} {
    incr used_gates
  } else {
    lappend spare_gates $inst
  }
}

# spares: a tied pin sits on a supply net or on a net that only tie cells drive, and no output has a sink
proc tied {term} {
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set drivers 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    if {![string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
    incr drivers
  }
  return [expr {$drivers > 0}]
}
proc sinks {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $term && [$other isInputSignal]} {
      incr count
    }
  }
  return $count
}
set spare_faults 0
proc spare_fault {text} {
  global spare_faults
  incr spare_faults
  if {$spare_faults <= 10} {
    fail $text
  }
}

if {$eco_map} {
  puts "spare flops [llength $spare_flops] free and [llength $used_flops] used, spare gates [llength $spare_gates] free and\
    $used_gates used, spare ties $spare_ties"
} else {
  puts "spare flops [llength $spare_flops], spare gates [llength $spare_gates], spare ties $spare_ties"
}
foreach inst $spare_flops {
  foreach pin {CLK SE SI} {
    if {![tied [$inst findITerm $pin]]} {
      spare_fault "spare flop [$inst getName] has $pin not tied"
    }
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [sinks $term]} {
      spare_fault "spare flop [$inst getName] drives [sinks $term] loads from [[$term getMTerm] getName]"
    }
  }
}
foreach inst $spare_gates {
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && ![tied $term]} {
      spare_fault "spare gate [$inst getName] has $pin not tied"
    }
    if {[$term isOutputSignal] && [sinks $term]} {
      spare_fault "spare gate [$inst getName] drives [sinks $term] loads from $pin"
    }
  }
}
if {$spare_faults > 10} {
  fail "[expr {$spare_faults - 10}] more spare cell faults"
}

# a used spare flop is clocked like an ordinary one: its clock net is reached from the clock port through buffers,
# inverters and clock gates
proc clocked {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      return 0
    }
    set net [$term getNet]
    if {"clk" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return 1
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set term [$driver findITerm A]
    } else {
      return 0
    }
  }
  return 0
}
foreach inst $used_flops {
  if {![clocked [$inst findITerm CLK]]} {
    fail "used spare flop [$inst getName] has CLK on no clock net"
  }
}

# repair may put buffers and inverter pairs into a chain: the inversions from a net to a pin or port, or -1 where it is not reached
proc path_parity {net target {depth 0}} {
  if {$net eq "NULL" || $depth > 12} {
    return -1
  }
  if {$target in [concat [$net getITerms] [$net getBTerms]]} {
    return 0
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach out [[$term getInst] getITerms] {
      if {![$out isOutputSignal]} continue
      set parity [path_parity [$out getNet] $target [expr {$depth + 1}]]
      if {$parity >= 0} {
        return [expr {($parity + [string match INV* [$master getName]]) % 2}]
      }
    }
  }
  return -1
}

if {[info exists ::env(CHECK_CHAINS)]} {
  set file [open $::env(CHECK_CHAINS)]
  gets $file
  set chains [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
  }
  close $file
  set ports [llength [lsearch -all $order scan_in*]]
  if {[dict size $chains] != $ports} {
    fail "[dict size $chains] chains, not $ports"
  }
  set lengths [lmap {chain names} $chains { llength $names }]
  puts "scan chains [dict size $chains] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains unbalanced: $lengths"
  }
  dict for {chain names} $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach name $names {
      set inst [$block findInst $name]
      if {[string match spare_* $name] && ![dict exists $used_spares $name]} {
        fail "chain $chain holds the [expr {$eco_map ? "free " : ""}]spare flop $name"
        break
      }
      if {$inst eq "NULL" || ![dict exists $scan_flops $name]} {
        fail "chain $chain holds $name, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $name]} {
        fail "$name in two chains"
      }
      dict set scan_flops $name 1
      if {[path_parity $net [$inst findITerm SI]] != 0} {
        fail "chain $chain broken or inverted before $name"
        break
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {[path_parity $net [lindex [[[$block findBTerm scan_out\[$chain\]] getNet] getBTerms] 0]] != 0} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
  }
  set outside 0
  dict for {name chained} $scan_flops {
    if {$chained} continue
    if {[dict exists $used_spares $name]} {
      fail "used spare flop $name in no chain"
    } else {
      incr outside
    }
  }
  if {$outside} {
    fail "$outside scan flops in no chain"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
