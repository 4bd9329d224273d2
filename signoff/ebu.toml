include = "signoff/ebu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ebu/synth/ebu.v"
def = "build/ebu/place/ebu.def"

[[mode]]
name = "func"
sdc = ["constraints/ebu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout; the RTL ties scan_out low"
