include = "signoff/koala_sr.limits.toml"
design = "design_bilinear.json"
patience = 3

[files]
synth = "build/koala_sr_bilinear/1_synth.v"
def = "build/koala_sr_bilinear/6_final.def"
gds = "build/koala_sr_bilinear/6_final.gds"

# functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/koala_sr.func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/koala_sr.shift.sdc"]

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

# the routed layout of release 1.0, which the hand edit may only add to
[frozen]
start = "build/koala_sr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.shadow_bilinear$_SDFFE_PP0P_",
  "u_config.bilinear$_SDFFE_PP0P_",
  "u_classify.bilinear_q$_SDFFE_PP0P_",
  "u_weights.fetched_bilinear_q$_SDFFE_PP0P_",
  "u_weights.next_bilinear_q$_SDFFE_PP0P_",
  "u_weights.shown_bilinear_q$_SDFFE_PP0P_",
  "u_conv.first_bilinear$_SDFF_PP0_",
  "u_conv.second_bilinear$_SDFF_PP0_",
  "u_conv.ahead_bilinear$_SDFF_PP0_",
]
reason = "the nine flops of the bilinear flag are new sinks of the clock tree, on the free clock and on the gated shadow and active clocks of the configuration registers"

# the hand edit adds its cells and nothing else, and leaves every start cell where and as it was
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the views of release 1.1, under names of their own; the abstract must equal the one of release 1.0
[[rebuilt]]
committed = "views/koala_sr_bilinear.lef"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear.lef"

[[rebuilt]]
committed = "views/koala_sr.lef"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear.lef"

[[rebuilt]]
committed = "views/koala_sr_bilinear_ss.lib"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear_ss.lib"

[[rebuilt]]
committed = "views/koala_sr_bilinear_ff.lib"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear_ff.lib"

[[rebuilt]]
committed = "views/koala_sr_bilinear.pins.tsv"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear.pins.tsv"

[[rebuilt]]
committed = "views/koala_sr_bilinear.scan_chains.tsv"
built = "build/koala_sr_bilinear/views/koala_sr_bilinear.scan_chains.tsv"
