include = ["signoff/snc_router.limits.toml", "signoff/snc_router.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/snc_router/synth/synth.v"
def = "build/snc_router/final/final.def"
gds = "build/snc_router/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"
