include = "signoff/datca_cim.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/datca_cim.v"
def = "build/flow/route/datca_cim.def"
gds = "build/flow/route/datca_cim.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

[power]
workload = "test=workload"
