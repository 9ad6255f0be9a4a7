foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells of the edit and their new nets, over the cells around them, 5 um beyond the edit on every side
set margin 5000
set bounds {}
foreach cell [get_cells *bilinear*] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {![llength $bounds]} {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds left bottom right top
  set bounds [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
lassign $bounds left bottom right top
set area [list [ord::dbu_to_microns [expr {$left - $margin}]] [ord::dbu_to_microns [expr {$bottom - $margin}]] \
  [ord::dbu_to_microns [expr {$right + $margin}]] [ord::dbu_to_microns [expr {$top + $margin}]]]

select -type Inst -name *bilinear* -highlight 0
select -type Net -name bilinear* -highlight 1
save_image -resolution 0.05 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
exit
