include = "signoff/koala_sr_compact.limits.toml"
design = "design_compact.json"
patience = 3

# the derivative's build folder; -D build=FOLDER judges a trial layout
[vars]
build = "build/koala_sr_compact"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# functional mode at 889 ps, scan_en held low: release 1.0's constraints under the derivative's name
[[mode]]
name = "func"
sdc = ["constraints/koala_sr_compact.func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/koala_sr_compact.shift.sdc"]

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

# a new slot: the chip keeps release 1.0's ports and their order, all on the north edge in the switch's order; the
# outline, the pins' places and every view are new
[frozen]
start = "build/koala_sr/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative goes into a smaller slot of its own, so its outline and pin places are new, but its ports and their order on the north edge stay release 1.0's, which the switch's wiring follows"

# the derivative's views under names of their own; every one is new, since the outline and the pins' places are
[[rebuilt]]
committed = "views/koala_sr_compact.lef"
built = "$build/views/koala_sr_compact.lef"

[[rebuilt]]
committed = "views/koala_sr_compact_ss.lib"
built = "$build/views/koala_sr_compact_ss.lib"

[[rebuilt]]
committed = "views/koala_sr_compact_ff.lib"
built = "$build/views/koala_sr_compact_ff.lib"

[[rebuilt]]
committed = "views/koala_sr_compact.pins.tsv"
built = "$build/views/koala_sr_compact.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact.scan_chains.tsv"
built = "$build/views/koala_sr_compact.scan_chains.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact.spares.tsv"
built = "$build/views/koala_sr_compact.spares.tsv"
