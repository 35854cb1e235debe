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

# Inputs that the APB slave never needs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, protection is not used, each access is launched on psel and held, and no register field lies above bit 25"

# The lockup latch between the clk flip-flops and the pclk tail of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "it holds the scan data for half a cycle where the chain crosses from clk to pclk registers"
