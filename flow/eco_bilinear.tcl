set both_corners 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# netlist queries
proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a signal is a list of {net parity}: the net and its copies through buffers and inverters
proc copies {net parity} {
  set found [list [list $net $parity]]
  for {set i 0} {$i < [llength $found]} {incr i} {
    lassign [lindex $found $i] from from_parity
    foreach term [$from getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isOutputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      set out [pin_net [$term getInst] Y]
      if {$out ne "NULL"} {
        lappend found [list $out [expr {[string match INV* [$master getName]] ? !$from_parity : $from_parity}]]
      }
    }
  }
  return $found
}

proc stored {name} {
  copies [pin_net [register $name] QN] 1
}

# the copy of the wanted parity (1 for the inverted one) whose driver is nearest
proc pick {signal parity x y} {
  set best ""
  foreach copy $signal {
    lassign $copy net copy_parity
    if {$copy_parity != $parity} continue
    lassign [centre [[driver $net] getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no copy of parity $parity among [lmap copy $signal {[lindex $copy 0] getName}]"
  }
  return $best
}

# logic values through combinational cells, from the values of leaf nets
proc cell_function {master pin} {
  global cell_functions
  if {![info exists cell_functions($master/$pin)]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    set cell_functions($master/$pin) [string map {* && + ||} $function]
  }
  return $cell_functions($master/$pin)
}

proc logic_value {net leaves {depth 12}} {
  if {[dict exists $leaves $net]} {
    return [dict get $leaves $net]
  }
  set term [driver $net]
  if {$term eq "" || $depth == 0} {
    error "[$net getName] is no function of the leaves"
  }
  set inst [$term getInst]
  set function [cell_function [[$inst getMaster] getName] [[$term getMTerm] getName]]
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      dict set inputs [[$input getMTerm] getName] [logic_value [$input getNet] $leaves [expr {$depth - 1}]]
    }
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]} function
  if {$function eq "" || [catch {expr [subst $function]} value]} {
    error "[$inst getName] is no combinational cell"
  }
  return [expr {$value ? 1 : 0}]
}

# parity of a net against an expression of the leaves over every input, or "" where they differ;
# leaves are {variable signal}
proc parity_to {net leaves expression} {
  set parity ""
  for {set code 0} {$code < (1 << [llength $leaves])} {incr code} {
    set values {}
    set bit 0
    foreach leaf $leaves {
      lassign $leaf variable signal
      set $variable [expr {($code >> $bit) & 1}]
      foreach copy $signal {
        lassign $copy copy_net copy_parity
        dict set values $copy_net [expr {[set $variable] ^ $copy_parity}]
      }
      incr bit
    }
    if {[catch {logic_value $net $values} value]} {
      return ""
    }
    set difference [expr {$value ^ ([expr $expression] ? 1 : 0)}]
    if {$parity eq ""} {
      set parity $difference
    } elseif {$parity != $difference} {
      return ""
    }
  }
  return $parity
}

# the nets within a few gates of the seeds that carry the expression, in either parity
proc find_signal {leaves expression seeds {depth 4}} {
  set found {}
  set seen {}
  set front $seeds
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        foreach output [[$term getInst] getITerms] {
          set out [$output getNet]
          if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $seen $out]} continue
          dict set seen $out 1
          lappend next $out
          set parity [parity_to $out $leaves $expression]
          if {$parity ne ""} {
            lappend found [list $out $parity]
          }
        }
      }
    }
    set front $next
  }
  if {![llength $found]} {
    error "no net carries $expression"
  }
  return $found
}

# the edit, with the pins of every net it touches as they were
proc remember {net} {
  global original_pins
  if {![info exists original_pins($net)]} {
    set original_pins($net) [pin_list $net]
  }
}

proc pin_list {net} {
  lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    remember [$term getNet]
    $term disconnect
  }
  remember $net
  $term connect $net
}

proc add_cell {name master pins} {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added $inst
  foreach {pin net} $pins {
    if {$net eq "NULL"} {
      error "$name/$pin would go on no net"
    }
    connect $inst $pin $net
  }
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# the incremental session follows the edit, so that only the nets it touches get new routes
global_route -start_incremental

# existing signals; the netlist keeps only the registers' names, so a decoded signal is taken as the net near its
# registers whose function of their values is the rtl's expression
set reset [stored {u_ctrl.rst_n_q$_DFF_P_}]
set shadow_register [register {u_config.shadow_wset[0]$_SDFFE_PP0P_}]
lassign [centre $shadow_register] config_x config_y

set beat {$due && $armed && ($count0 || $count1) && ($read_ptr ? $cfg1 : $cfg0) && !$pending && !$writing}
set leaves [list \
  [list due [stored {u_config.control_due$_SDFF_PP0_}]] \
  [list armed [stored {u_config.armed$_SDFF_PP0_}]] \
  [list count0 [stored {u_input.skid_count[0]$_SDFF_PP0_}]] \
  [list count1 [stored {u_input.skid_count[1]$_SDFF_PP0_}]] \
  [list read_ptr [stored {u_input.read_ptr$_SDFF_PP0_}]] \
  [list cfg0 [stored {u_input.g_skid[0].held[40]$_DFF_P_}]] \
  [list cfg1 [stored {u_input.g_skid[1].held[40]$_DFF_P_}]] \
  [list pending [stored {u_weights.pending_q$_SDFFE_PP0P_}]] \
  [list writing [stored {u_config.wgt_wr_valid$_SDFF_PP0_}]]]
for {set bit 4} {$bit < 8} {incr bit} {
  lappend leaves [list high$bit [stored "u_config.address\[$bit\]\$_DFFE_PP_"]]
}
# the control write that the shadow registers take, with the address's upper half zero
set write_high [find_signal $leaves "$beat && !\$high4 && !\$high5 && !\$high6 && !\$high7" \
  [list [pin_net [register {u_config.control_due$_SDFF_PP0_}] QN]]]
for {set bit 0} {$bit < 4} {incr bit} {
  set address($bit) [stored "u_config.address\[$bit\]\$_DFFE_PP_"]
}
set data_leaves [list \
  [list read_ptr [stored {u_input.read_ptr$_SDFF_PP0_}]] \
  [list held0 [stored {u_input.g_skid[0].held[0]$_DFF_P_}]] \
  [list held1 [stored {u_input.g_skid[1].held[0]$_DFF_P_}]]]
set data0 [find_signal $data_leaves {$read_ptr ? $held1 : $held0} \
  [list [pin_net [register {u_input.g_skid[0].held[0]$_DFF_P_}] QN]]]
# the active registers load while no frame runs (phase IDLE) and at the frame's end
set update_leaves [list \
  [list phase0 [stored {u_ctrl.phase[0]$_SDFFE_PP0P_}]] \
  [list phase1 [stored {u_ctrl.phase[1]$_SDFFE_PP0P_}]] \
  [list frame_end [stored {u_ctrl.frame_end$_SDFF_PP0_}]]]
set update [find_signal $update_leaves {(!$phase0 && !$phase1) || $frame_end} \
  [list [pin_net [register {u_ctrl.frame_end$_SDFF_PP0_}] QN]]]

set col_valid [stored {u_linebuf.col_valid$_SDFF_PP0_}]
set col_first [stored {u_linebuf.col_first$_DFF_P_}]
set fetch [stored {u_classify.patch_5_q$_SDFF_PP0_}]
set arrive [stored {u_weights.arrive_q$_SDFF_PP0_}]
set load [stored {u_window.load_q$_SDFF_PP0_}]

# new registers
foreach {key name} {
  shadow   u_config.shadow_bilinear$_SDFFE_PP0P_
  active   u_config.bilinear$_SDFFE_PP0P_
  classify u_classify.bilinear_q$_SDFFE_PP0P_
  fetched  u_weights.fetched_bilinear_q$_SDFFE_PP0P_
  next     u_weights.next_bilinear_q$_SDFFE_PP0P_
  shown    u_weights.shown_bilinear_q$_SDFFE_PP0P_
  first    u_conv.first_bilinear$_SDFF_PP0_
  second   u_conv.second_bilinear$_SDFF_PP0_
  ahead    u_conv.ahead_bilinear$_SDFF_PP0_
} {
  set flop($key) [add_cell $name SDFHx1_ASAP7_75t_R [list QN [add_net bilinear_${key}_n] D [add_net bilinear_${key}_d]]]
  set qn($key) [pin_net $flop($key) QN]
  set d($key) [pin_net $flop($key) D]
}

# gates; a pin on an existing signal takes the copy nearest the configuration registers for now, and the copy
# nearest its own cell once that is placed
set pending_signals {}
proc near {inst pin signal parity} {
  global pending_signals config_x config_y
  lappend pending_signals [list $inst $pin $signal $parity]
  pick $signal $parity $config_x $config_y
}

# shadow: 0 in reset, cfg_data[0] on a control write to 0x06
set write [add_cell bilinear_write AND5x1_ASAP7_75t_R [list Y [add_net bilinear_write_out]]]
foreach pin {A B C D E} signal [list $write_high $address(3) $address(2) $address(1) $address(0)] parity {0 1 0 0 1} {
  connect $write $pin [near $write $pin $signal $parity]
}
set write_n [add_cell bilinear_write_n OR5x1_ASAP7_75t_R [list Y [add_net bilinear_write_n_out]]]
foreach pin {A B C D E} signal [list $write_high $address(3) $address(2) $address(1) $address(0)] parity {1 0 1 1 0} {
  connect $write_n $pin [near $write_n $pin $signal $parity]
}
set gate [add_cell bilinear_shadow_mux AOI221x1_ASAP7_75t_R [list \
  A1 [pin_net $write Y] B1 [pin_net $write_n Y] B2 $qn(shadow) Y $d(shadow)]]
connect $gate A2 [near $gate A2 $data0 1]
connect $gate C [near $gate C $reset 1]

# active: the shadow's next value while no frame runs or at its end
set hold [add_cell bilinear_active_hold NOR3x1_ASAP7_75t_R [list B $qn(active) Y [add_net bilinear_active_hold_out]]]
connect $hold A [near $hold A $update 0]
connect $hold C [near $hold C $reset 1]
set gate [add_cell bilinear_active_mux AO21x1_ASAP7_75t_R [list A2 $d(shadow) B [pin_net $hold Y] Y $d(active)]]
connect $gate A1 [near $gate A1 $update 0]

# classifier: the active flag at the frame's first column
set keep [add_cell bilinear_classify_keep AO32x1_ASAP7_75t_R [list A3 $qn(active) B2 $qn(classify) \
  Y [add_net bilinear_classify_keep_out]]]
connect $keep A1 [near $keep A1 $col_valid 0]
connect $keep A2 [near $keep A2 $col_first 0]
connect $keep B1 [near $keep B1 $col_valid 1]
set gate [add_cell bilinear_classify_mux AOI211x1_ASAP7_75t_R [list A2 $qn(classify) B [pin_net $keep Y] \
  Y $d(classify)]]
connect $gate A1 [near $gate A1 $col_first 1]
connect $gate C [near $gate C $reset 1]

# weight store: the flag of each fetch, its arrival and its load into the active weights
foreach key {fetched next shown} from {classify fetched next} enable [list $fetch $arrive $load] {
  set gate [add_cell bilinear_${key}_mux AOI221x1_ASAP7_75t_R [list A2 $qn($from) B2 $qn($key) Y $d($key)]]
  connect $gate A1 [near $gate A1 $enable 0]
  connect $gate B1 [near $gate B1 $enable 1]
  connect $gate C [near $gate C $reset 1]
}

# filter array: three stages beside stage_valid
foreach key {first second ahead} from {shown first second} {
  set gate [add_cell bilinear_${key}_reset NOR2x1_ASAP7_75t_R [list B $qn($from) Y $d($key)]]
  connect $gate A [near $gate A $reset 1]
}

# residual: every saturated bit is cleared behind a bilinear patch; the two phases' registers stand about 60 um
# apart, and one scan flop alone drove them at 370 ps of slew
set clear [add_cell bilinear_ahead_buffer BUFx4_ASAP7_75t_R [list A $qn(ahead) Y [add_net bilinear_ahead_n_buffered]]]
foreach phase {0 1} {
  for {set bit 0} {$bit < 11} {incr bit} {
    set residual [register "u_conv.g_phase\[$phase\].saturated\[$bit\]\$_DFF_P_"]
    set limited [pin_net $residual D]
    set gate [add_cell bilinear_clear_${phase}_$bit AND2x2_ASAP7_75t_R [list A $limited B [pin_net $clear Y] \
      Y [add_net bilinear_clear_${phase}_${bit}_out]]]
    connect $residual D [pin_net $gate Y]
  }
}
puts "added [llength $added] cells"

# next values against the rtl, over every input
proc check_next {key leaves expression} {
  global flop
  set leaves [linsert $leaves 0 [list self [list [list [pin_net $flop($key) QN] 1]]]]
  if {[parity_to [pin_net $flop($key) D] $leaves $expression] ne "0"} {
    error "the next value of [$flop($key) getName] is not $expression"
  }
}
set rst_leaf [list rst_n $reset]
check_next shadow [list $rst_leaf [list write_high $write_high] [list data0 $data0] \
  [list a0 $address(0)] [list a1 $address(1)] [list a2 $address(2)] [list a3 $address(3)]] \
  {$rst_n && (($write_high && !$a3 && $a2 && $a1 && !$a0) ? $data0 : $self)}
check_next active [list $rst_leaf [list update $update] [list shadow_next [list [list $d(shadow) 0]]]] \
  {$update ? $shadow_next : ($rst_n && $self)}
check_next classify [list $rst_leaf [list valid $col_valid] [list first $col_first] [list active [list [list $qn(active) 1]]]] \
  {$rst_n && (($valid && $first) ? $active : $self)}
foreach key {fetched next shown} from {classify fetched next} enable [list $fetch $arrive $load] {
  check_next $key [list $rst_leaf [list enable $enable] [list from [list [list $qn($from) 1]]]] \
    {$rst_n && ($enable ? $from : $self)}
}
foreach phase {0 1} {
  for {set bit 0} {$bit < 11} {incr bit} {
    set residual [register "u_conv.g_phase\[$phase\].saturated\[$bit\]\$_DFF_P_"]
    set leaves [list [list limited [list [list [pin_net [[driver [pin_net $residual D]] getInst] A] 0]]] \
      [list ahead [list [list $qn(ahead) 1]]]]
    if {[parity_to [pin_net $residual D] $leaves {$limited && !$ahead}] ne "0"} {
      error "the next value of [$residual getName] is not cleared behind a bilinear patch"
    }
  }
}
foreach key {first second ahead} from {shown first second} {
  check_next $key [list $rst_leaf [list from [list [list $qn($from) 1]]]] {$rst_n && $from}
}

# placement: each new cell at the mean of its connections, new neighbours included, then on the nearest
# filled sites of a row; a cell that only reads a wide net is not drawn to it, and existing signals count at
# their register, the reset not at all
set signal_pins {}
foreach entry $pending_signals {
  lassign $entry inst pin signal
  dict set signal_pins [list $inst $pin] $signal
}
set position {}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set key [list $inst [[$term getMTerm] getName]]
      if {[dict exists $signal_pins $key]} {
        set signal [dict get $signal_pins $key]
        if {$signal ne $reset} {
          lappend points [centre [[driver [lindex $signal 0 0]] getInst]]
        }
        continue
      }
      if {[$term isInputSignal] && [llength [$net getITerms]] > 4} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $added $other_inst] < 0} {
          set point [centre $other_inst]
        } elseif {[dict exists $position $other_inst]} {
          set point [dict get $position $other_inst]
        } else {
          continue
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      if {$count} {
        lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {[llength $points]} {
      set x [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
      set y [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
      dict set position $inst [list $x $y]
    }
  }
}

# filler runs by row
set fill_runs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_cells {
    if {[string match $pattern $master]} {
      set box [$inst getBBox]
      dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
      break
    }
  }
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the filled sites nearest to a cell's centre that take its width in one row
proc free_place {inst x y} {
  global fill_runs site_width
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  dict for {row_y fills} $fill_runs {
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$best ne "" && $row_distance >= $best_distance} continue
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill fill_start fill_end
      if {[llength $runs] && $fill_start == [lindex $runs end 1]} {
        lset runs end 1 $fill_end
      } else {
        lappend runs [list $fill_start $fill_end]
      }
    }
    foreach run $runs {
      lassign $run start end
      if {$end - $start < $width} continue
      set left [expr {$start + round(($x - $width / 2 - $start) / double($site_width)) * $site_width}]
      set left [expr {min(max($left, $start), $end - $width)}]
      set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc place_on_fill {inst x y} {
  global fill_runs row_orient
  lassign [free_place $inst $x $y] left row_y
  set right [expr {$left + [[$inst getMaster] getWidth]}]
  set kept {}
  foreach fill [dict get $fill_runs $row_y] {
    lassign $fill fill_start fill_end fill_inst
    if {$fill_end > $left && $fill_start < $right} {
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fill_runs $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

set order [lsort -command {apply {{a b} {
  expr {[string match SDF* [[$b getMaster] getName]] - [string match SDF* [[$a getMaster] getName]]}
}}} $added]
foreach inst $order {
  lassign [dict get $position $inst] x y
  place_on_fill $inst [expr {round($x)}] [expr {round($y)}]
}

# existing signals again, now from the copies nearest to each placed cell
foreach entry $pending_signals {
  lassign $entry inst pin signal parity
  lassign [centre $inst] x y
  set net [pick $signal $parity $x $y]
  if {$net ne [pin_net $inst $pin]} {
    connect $inst $pin $net
  }
}

# clocks: the gated nets of the configuration groups, and for the rest the nearest leaf of the free tree
proc nearest_sink_net {nets x y} {
  set best ""
  foreach net $nets {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [centre [$term getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# registers at the stream ports, which a data input reaches or which reach a data output through logic alone;
# their clock leaves get no new sink, so that the port arcs of the timing models keep the arrivals of release 1.0
proc clocked {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}
set port_registers {}
set front {}
foreach name {in_valid in_cfg out_ready rst_n} {
  lappend front [[$block findBTerm $name] getNet]
}
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*} [$bterm getName]]} {
    lappend front [$bterm getNet]
  }
}
set seen {}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[clocked $inst]} {
      dict set port_registers $inst 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
set front {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(in_ready|out_valid|out_data\[)} [$bterm getName]]} {
    lappend front [$bterm getNet]
  }
}
set seen {}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set term [driver $net]
  if {$term eq ""} continue
  set inst [$term getInst]
  if {[clocked $inst]} {
    dict set port_registers $inst 1
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend front [$input getNet]
    }
  }
}
puts "port registers: [dict size $port_registers]"

set free_leaves {}
set tree [list [[$block findBTerm clk] getNet]]
for {set i 0} {$i < [llength $tree]} {incr i} {
  set leaf 0
  set at_port 0
  foreach term [[lindex $tree $i] getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend tree [pin_net [$term getInst] Y]
    } elseif {[string match SDF* $master]} {
      set leaf 1
    }
    if {[dict exists $port_registers [$term getInst]]} {
      set at_port 1
    }
  }
  if {$leaf && !$at_port} {
    lappend free_leaves [lindex $tree $i]
  }
}

foreach key [array names flop] {
  lassign [centre $flop($key)] x y
  switch $key {
    shadow {
      set nets [lmap bit {0 1} {pin_net [register "u_config.shadow_wset\[$bit\]\$_SDFFE_PP0P_"] CLK}]
    }
    active {
      set nets [lmap bit {0 1} {pin_net [register "u_config.wset\[$bit\]\$_SDFFE_PP0P_"] CLK}]
    }
    default {
      set nets $free_leaves
    }
  }
  connect $flop($key) CLK [nearest_sink_net $nets $x $y]
}

# scan: the chains of the start, shortest first, each new flop behind the nearest flop of its chain, with
# that flop's scan enable
set chain_file [open [file join [file dirname $::env(ECO_START)] 3_2_scan_chains.tsv]]
gets $chain_file
set chains {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chains $chain [register $name]
}
close $chain_file

set pairs {}
foreach key [array names flop] {
  lassign [centre $flop($key)] x y
  dict for {chain members} $chains {
    set best ""
    foreach member $members {
      lassign [centre $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lappend pairs [list $best_distance $key $chain $best]
  }
}
set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains {llength $members}]]
set short_left [llength [lmap {chain members} $chains {expr {[llength $members] == $shortest ? 1 : [continue]}}]]
set flops_left [array size flop]
set placed_chain {}
set used_chain {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance key chain after
  if {[dict exists $placed_chain $key] || [dict exists $used_chain $chain]} continue
  set short [expr {[llength [dict get $chains $chain]] == $shortest}]
  if {!$short && $flops_left <= $short_left} continue
  dict set placed_chain $key [list $chain $after]
  dict set used_chain $chain 1
  incr flops_left -1
  incr short_left -$short
}

dict for {key link} $placed_chain {
  lassign $link chain after
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $after]
  connect $flop($key) SE [pin_net $after SE]
  if {$index == [llength $members] - 1} {
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set link_net [$scan_out getNet]
    remember $link_net
    connect $flop($key) SI $link_net
    $scan_out disconnect
    remember $qn($key)
    $scan_out connect $qn($key)
  } else {
    set successor [lindex $members [expr {$index + 1}]]
    connect $flop($key) SI [pin_net $successor SI]
    connect $successor SI $qn($key)
  }
  dict set chains $chain [linsert $members [expr {$index + 1}] $flop($key)]
  puts "chain $chain: [$flop($key) getName] after [$after getName], [llength [dict get $chains $chain]] flops"
}

set chain_file [open $::env(RESULTS_DIR)/3_2_scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tinverted"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $chain_file "$chain\t$position\t[$member getName]\t[expr {$position % 2}]"
    incr position
  }
}
close $chain_file

# every start cell held while the new ones are legalized, then given back its state
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set start_status $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement

# fill back in what the new cells left of the removed filler
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# the edit as it stands
foreach inst $added {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend pins [[$term getMTerm] getName]=[[$term getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  puts [format "added %s %s at %.3f %.3f: %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $pins]]
}

# routes of the nets whose pins changed
set changed {}
foreach name [array names original_pins] {
  if {[pin_list $name] ne $original_pins($name)} {
    lappend changed $name
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [llength $changed]"
puts "nets rerouted: [lsort [lmap net $changed {$net getName}]]"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_bilinear_drc.rpt -verbose 1

check_antennas
report_design_area
global_connect
check_placement
check_supplies
check_constraints

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
