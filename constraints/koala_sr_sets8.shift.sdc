# release 1.6: the scan shift constraints of releases 1.3 and 1.5, under its own name
set period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is high during shift, which opens every clock gate and selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] koala_sr.ports.sdc]
