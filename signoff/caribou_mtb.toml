# Sign-off configuration of caribou_mtb (flat hard macro)
include = "signoff/caribou_mtb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/caribou_mtb.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caribou_mtb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caribou_mtb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into 16 chains by the layout flow"
