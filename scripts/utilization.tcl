foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(UTILIZATION_DEF)

# cells, taps and macros over the core; fill and decap cells are spacers and count as free
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $count == 0} {
  puts "FAIL utilization: no core or no cells in $::env(UTILIZATION_DEF)"
  exit 1
}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "utilization %.1f%%: %d cells %.0f um^2, macros %.0f um^2, core %.0f um^2" \
        [expr {100 * ($cells + $macros) / $core_area}] $count [expr {$cells / $square}] \
        [expr {$macros / $square}] [expr {$core_area / $square}]]
