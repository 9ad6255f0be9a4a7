# release 1.5: release 1.3's settings, then the power levers of the low-power revision
source [file join [file dirname [info script]] settings_compact.tcl]

# placement prices power at par with area, so that registers line up with the clock gate or buffer that drives them
# and the tree needs fewer and shorter leaves (run L9 of the run record: 0.21 mW less clock power than L7)
set area_per_power 1

# hold repair aims at zero and pads no end that meets hold narrowly. The padding of release 1.3 bought 2,000 buffers
# and 0.3 mW for a hold slack that sign-off found 3.5 ps above zero without it (run L5). A margin just under zero
# turns it off; the SRAM inputs keep their own 20 ps of the flow constraints
set hold_margin -0.1
set eco_hold_margin -0.1
