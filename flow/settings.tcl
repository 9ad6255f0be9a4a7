# floorplan, derived by outline.tcl from the netlist as it enters placement
set start_utilization 0.54
set core_rows 556
set core_sites 4173
set margin_rows 3
set margin_sites 21
set die_aspect 1.5

# macro placement
set macro_halo 2.0
set line_buffer_channel 10.0

# weight banks: the first weight_bank_stack stand in the west column from the south edge up, the rest in the east one
set weight_bank_master fakeram7_64x256
set weight_bank_count 4
set weight_bank_stack 2
set weight_bank_channel 15.0
# wires into the lowest pins of an upper weight bank keep their m4 spacing from the bank below
set weight_bank_gap 0.48

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# this offset keeps every m5 strap at least 0.3 um off the srams' pin edges, where the m4 to m5 vias would fail
set m5_strap_offset 2.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5
set mesh_strap_width 1.6
# every gap between m6 pairs holds one m8 strap, midway, so that no m8 strap stops a stack from m6 to m9
set m8_strap_pitch 10.8
set m8_strap_offset 3.39
# rails 5 um apart let each rail's bumps on a 50 um pitch stand 25 um off the other rail's in both directions
set m9_strap_pitch 10.0
set m9_strap_offset 2.0

# taps
set tap_distance 25

# pins
set pin_layer M7
set pin_pitch 1.28
set pin_group_gap 5.12

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
# the percent of area that one percent of power is worth to placement and repair; 0 leaves power unpriced
set area_per_power 0

# repair before the tree starts from the last database of placement
set repair_start 3_2_scan_stitch.odb

# scan
set scan_band 10.0

# clock tree
# the tree's wires are priced as m5 (19 ohm/um), not at the platform's clock wire value of 51 ohm/um
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# port registers must stay within 44 ps of the mean arrival, so the whole tree is held well inside that
set clock_max_skew 25
set clock_max_slew 50
set clock_tree_options {}

# global routing, capacity kept back for the router
set routing_adjustment 0.25
# the routes that leave the weight banks' pin edges fill m6 between its straps, so less of it is kept back
set m6_routing_adjustment 0.10

# repair from the clock tree on
set setup_margin 10
set hold_margin 10

# repair on the routed design
set eco_setup_margin 5
set eco_hold_margin 5
# power recovery on the routed design, as the share of paths with slack to be sized down, and the setup slack that it keeps
set eco_recover_power 0
set eco_recover_margin 20
set eco_repair_design_options {}

# fill, without decap cells, whose metal can break spacing to the routes
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
