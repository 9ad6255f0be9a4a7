include = "signoff/koala_sr_1g25.limits.toml"
design = "design_1g25.json"
patience = 3

# the speed grade's build folder; -D build=FOLDER judges a trial layout
[vars]
build = "build/koala_sr_1g25"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# functional mode at 800 ps, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/koala_sr_1g25.func.sdc"]

# scan shift at 100 MHz, as in release 1.0, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/koala_sr_1g25.shift.sdc"]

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
# the soc's bumps, 50 um apart on each rail and 25 um off the other rail's in both directions, on the rails' own m9
# straps; the two arrays mirror each other about the die's centre to within the 5 um of the strap pitch
sources.VDD = [
  ["M9", 8.134, 13.37], ["M9", 58.134, 13.37], ["M9", 108.134, 13.37], ["M9", 158.134, 13.37], ["M9", 208.134, 13.37],
  ["M9", 8.134, 63.37], ["M9", 58.134, 63.37], ["M9", 108.134, 63.37], ["M9", 158.134, 63.37], ["M9", 208.134, 63.37],
  ["M9", 8.134, 113.37], ["M9", 58.134, 113.37], ["M9", 108.134, 113.37], ["M9", 158.134, 113.37], ["M9", 208.134, 113.37],
]
sources.VSS = [
  ["M9", 33.134, 38.37], ["M9", 83.134, 38.37], ["M9", 133.134, 38.37], ["M9", 183.134, 38.37],
  ["M9", 33.134, 88.37], ["M9", 83.134, 88.37], ["M9", 133.134, 88.37], ["M9", 183.134, 88.37],
  ["M9", 33.134, 138.37], ["M9", 83.134, 138.37], ["M9", 133.134, 138.37], ["M9", 183.134, 138.37],
]

# the chip keeps the slot of release 1.0: its ports, pins, their order and the outline
[frozen]
start = "build/koala_sr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade goes into the chip's slot for release 1.0, so its outline, pins and their order stay; cells, tree and routes are laid out anew"

# the views of the speed grade, under names of their own; the abstract must equal the one of release 1.0
[[rebuilt]]
committed = "views/koala_sr_1g25.lef"
built = "$build/views/koala_sr_1g25.lef"

[[rebuilt]]
committed = "views/koala_sr.lef"
built = "$build/views/koala_sr_1g25.lef"

[[rebuilt]]
committed = "views/koala_sr_1g25_ss.lib"
built = "$build/views/koala_sr_1g25_ss.lib"

[[rebuilt]]
committed = "views/koala_sr_1g25_ff.lib"
built = "$build/views/koala_sr_1g25_ff.lib"

[[rebuilt]]
committed = "views/koala_sr_1g25.pins.tsv"
built = "$build/views/koala_sr_1g25.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_1g25.scan_chains.tsv"
built = "$build/views/koala_sr_1g25.scan_chains.tsv"
