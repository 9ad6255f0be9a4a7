# the common checks, with the constraint check of the compact derivative: its spare flops have their clock pins
# tied and stand in no clock tree, so they are the only registers that may be unclocked
source [file join [file dirname [info script]] .. checks.tcl]

proc check_constraints {} {
  set ok [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]
  set clocked [dict create]
  foreach reg [all_registers -clock [all_clocks]] {
    dict set clocked [get_full_name $reg] 1
  }
  set spares 0
  set unclocked 0
  foreach reg [all_registers] {
    set name [get_full_name $reg]
    if {[dict exists $clocked $name]} continue
    if {[string match spare_* $name]} {
      incr spares
    } else {
      incr unclocked
      if {$unclocked <= 10} {
        puts "unclocked register $name"
      }
    }
  }
  puts "spare flops without a clock: $spares"
  if {!$ok || $unclocked} {
    error "the constraints leave endpoints, ports or clocks untimed"
  }
}
