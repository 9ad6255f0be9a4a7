set period 889

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the layout flow leaves scan_en free, so that repair sees the shift paths with their hold beside the functional ones
source [file join [file dirname [info script]] koala_sr.ports.sdc]
