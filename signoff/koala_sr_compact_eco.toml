include = "signoff/koala_sr_compact.limits.toml"
design = "design_compact_eco.json"
patience = 3

# release 1.4's build folder, whose layout is release 1.3's with the FIXED register on its spare cells
[vars]
build = "build/koala_sr_compact_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# functional mode at 889 ps, scan_en held low: release 1.3's constraints under release 1.4's name
[[mode]]
name = "func"
sdc = ["constraints/koala_sr_compact_eco.func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/koala_sr_compact_eco.shift.sdc"]

# the kit's model of this macro ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
# the soc's bumps by release 1.0's rule on the derivative's die (scripts/bump_sources.py on the final DEF, VDD low in
# x and high in y, the lowest drop on both rails of the four offsets that the rule allows): each rail's bumps 50 um apart and 25 um off the other rail's in both directions, the two lattices
# mirrored through the die's centre, each bump on the nearest m9 strap of its rail, one source point a bump
sources.VDD = [
  ["M9", 18.134, 30.27], ["M9", 68.134, 30.27], ["M9", 118.134, 30.27], ["M9", 168.134, 30.27],
  ["M9", 18.134, 80.27], ["M9", 68.134, 80.27], ["M9", 118.134, 80.27], ["M9", 168.134, 80.27],
  ["M9", 18.134, 130.27], ["M9", 68.134, 130.27], ["M9", 118.134, 130.27], ["M9", 168.134, 130.27],
]
sources.VSS = [
  ["M9", 43.134, 5.27], ["M9", 93.134, 5.27], ["M9", 143.134, 5.27], ["M9", 193.134, 5.27],
  ["M9", 43.134, 55.27], ["M9", 93.134, 55.27], ["M9", 143.134, 55.27], ["M9", 193.134, 55.27],
  ["M9", 43.134, 105.27], ["M9", 93.134, 105.27], ["M9", 143.134, 105.27], ["M9", 193.134, 105.27],
]

# a metal-only change of release 1.3: the same cells in the same places, fill too, the same ports, pins and outline,
# and every wire and via kept on V5 and every mask above it; the masks below V5 are the ones that the new branches
# and the cuts at the moved pins may change (M1 to M5 and V1 to V4; V0 lies inside the cells and stays)
[frozen]
start = "build/koala_sr_compact/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 rewires release 1.3's spare cells for the FIXED register, routing only new branches on M2 to M5, so the base layers and every mask from V5 up stay as they were"

# the views of release 1.4 under names of their own; the abstract and the pin list must equal release 1.3's
[[rebuilt]]
committed = "views/koala_sr_compact_eco.lef"
built = "$build/views/koala_sr_compact_eco.lef"

[[rebuilt]]
committed = "views/koala_sr_compact.lef"
built = "$build/views/koala_sr_compact_eco.lef"

[[rebuilt]]
committed = "views/koala_sr_compact_eco_ss.lib"
built = "$build/views/koala_sr_compact_eco_ss.lib"

[[rebuilt]]
committed = "views/koala_sr_compact_eco_ff.lib"
built = "$build/views/koala_sr_compact_eco_ff.lib"

[[rebuilt]]
committed = "views/koala_sr_compact_eco.pins.tsv"
built = "$build/views/koala_sr_compact_eco.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact.pins.tsv"
built = "$build/views/koala_sr_compact_eco.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact_eco.scan_chains.tsv"
built = "$build/views/koala_sr_compact_eco.scan_chains.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact_eco.spares.tsv"
built = "$build/views/koala_sr_compact_eco.spares.tsv"
