include = "signoff/koala_sr_sets8.limits.toml"
design = "design_sets8.json"
patience = 3

# release 1.6's build folder: release 1.5's RTL with eight weight sets in two banks, laid out in release 1.3's slot; -D build=FOLDER judges a trial
[vars]
build = "build/koala_sr_sets8"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# functional mode at 889 ps, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/koala_sr_sets8.func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/koala_sr_sets8.shift.sdc"]

# the kit's model of this macro ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the kit ships no model of this macro: the project's own, from the patched copy, in which a write replaces the word
[[macro]]
name = "fakeram7_256x256"
model = ["build/koala_sr_sets8/src/tb/macros/fakeram7_256x256.v"]

# release 1.3's final DEF, the frozen start, holds four of these banks; the derivative has none
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the power goal's mode, workload and corner are the specification's; the bumps are release 1.3's, on the same die and grid
[power]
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

# release 1.3's slot: the same outline, ports, pins and pin order, with every cell and wire inside laid out anew
[frozen]
start = "build/koala_sr_compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a new layout of release 1.5's function with eight weight sets in release 1.3's slot, so the chip keeps its outline, ports and pin places while the macros, cells and routes inside are new"

# the views of release 1.6 under names of their own; the pin list must equal release 1.3's
[[rebuilt]]
committed = "views/koala_sr_sets8.lef"
built = "$build/views/koala_sr_sets8.lef"

[[rebuilt]]
committed = "views/koala_sr_sets8_ss.lib"
built = "$build/views/koala_sr_sets8_ss.lib"

[[rebuilt]]
committed = "views/koala_sr_sets8_ff.lib"
built = "$build/views/koala_sr_sets8_ff.lib"

[[rebuilt]]
committed = "views/koala_sr_sets8.pins.tsv"
built = "$build/views/koala_sr_sets8.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_compact.pins.tsv"
built = "$build/views/koala_sr_sets8.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_sets8.scan_chains.tsv"
built = "$build/views/koala_sr_sets8.scan_chains.tsv"

[[rebuilt]]
committed = "views/koala_sr_sets8.spares.tsv"
built = "$build/views/koala_sr_sets8.spares.tsv"
