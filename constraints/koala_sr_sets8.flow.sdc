set period 889

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# srams: their views are typical only and give no hold time of their own at FF, so the flow repairs hold at their
# inputs to 20 ps beyond the clock's uncertainty. Uncertainty on a clock pin replaces the clock's, so setup is repeated.
set sram_hold_margin 20
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"]
set_clock_uncertainty -setup 27 $sram_clocks
set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] $sram_clocks

# the layout flow leaves scan_en free, so that repair sees the shift paths with their hold beside the functional ones
source [file join [file dirname [info script]] koala_sr.ports.sdc]

# the released layouts were placed and routed with the sram setup checks at the view's 50 ps, and the flow keeps that
# so that they rebuild byte for byte; sign-off checks the derated 55 ps
set_timing_derate -late 1.00 -cell_check [get_lib_cells */fakeram*]
