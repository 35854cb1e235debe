# Tempest-RDO sign-off configuration

include = "signoff/tempest_rdo.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tempest_rdo.v"
def = "build/flow/final/tempest_rdo.def"
gds = "build/flow/final/tempest_rdo.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the project's own models, because the kit's ORs writes or is empty
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
