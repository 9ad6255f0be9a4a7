set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
source [file join [file dirname [info script]] clock_period.tcl]
check_clock_period $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)
set_cmd_units -time ps

# worst slack of each input pin class of each sram; hold at the fast corner, setup at the slow one
set corner $::env(SRAM_CORNER)
set side [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
set bar [expr {$corner eq "FF" ? $::env(SRAM_HOLD_PS) : 0}]
set worst [dict create]
set pins 0
set tied 0
set below 0
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin $side]
    if {$slack eq "" || $slack eq "INF"} {
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_property $drivers instance] ref_name]]} {
        incr tied
        continue
      }
      puts "FAIL [get_full_name $pin] is not timed"
      exit 1
    }
    incr pins
    if {$slack < $bar} {
      incr below
    }
    regsub {\[\d+\]$} [get_property $pin name] {} class
    set key [list [get_full_name $inst] $class]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $pin]]
    }
  }
}
if {$pins == 0} {
  puts "FAIL no sram input pin found"
  exit 1
}

dict for {key value} $worst {
  puts [format "sram %s %-40s %-8s %7.1f ps  %s" $corner [lindex $key 0] [lindex $key 1] {*}$value]
}
set least [tcl::mathfunc::min {*}[lmap value [dict values $worst] { lindex $value 0 }]]
set figure [expr {$corner eq "FF" ? "hold" : "setup"}]
puts [format "sram %s %s: %d input pins, worst %.1f ps, %d below %.0f ps, %d more tied to a constant" \
  $corner $figure $pins $least $below $bar $tied]
if {$below} {
  puts [format "FAIL sram %s %s: %d input pins below %.0f ps" $corner $figure $below $bar]
  exit 1
}
