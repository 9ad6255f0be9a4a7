include = "signoff/koala_sr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/koala_sr/1_synth.v"
def = "build/koala_sr/6_final.def"
gds = "build/koala_sr/6_final.gds"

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
