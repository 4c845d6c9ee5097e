include = "signoff/scone_kdt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scone_kdt.v"
def = "build/layout/scone_kdt.def"
gds = "build/layout/scone_kdt.gds"

[[mode]]
name = "func"
sdc = ["constraints/scone_kdt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scone_kdt_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
