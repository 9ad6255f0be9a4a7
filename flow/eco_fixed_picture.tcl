foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the three used clusters and the new nets between them
set block [ord::get_db_block]
set bounds {}
foreach name {spare_12_flop spare_18_flop spare_19_flop spare_19_nor2b} {
  set box [[$block findInst $name] getBBox]
  if {![llength $bounds]} {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds left bottom right top
  set bounds [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set margin 6000
lassign $bounds left bottom right top
set area [list [ord::dbu_to_microns [expr {$left - $margin}]] [ord::dbu_to_microns [expr {$bottom - $margin}]] \
  [ord::dbu_to_microns [expr {$right + $margin}]] [ord::dbu_to_microns [expr {$top + $margin}]]]

select -type Inst -name spare_1[289]_* -highlight 0
select -type Net -name fixed_* -highlight 1
save_image -resolution 0.05 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
exit
