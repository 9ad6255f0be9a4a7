# release 1.6: the functional constraints of releases 1.3 and 1.5 at 889 ps, under its own name
set period 889

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional mode, which opens no clock gate and selects the functional data of every scan flop
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] koala_sr.ports.sdc]
