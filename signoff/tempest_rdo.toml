# Tempest-RDO sign-off configuration

include = "signoff/tempest_rdo.limits.toml"
design = "design.json"

# About 125,000 cells: every tool gets three times its usual time
patience = 3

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

# Hand-off views that are committed: make views renews them from the final layout
[[rebuilt]]
committed = "views/tempest_rdo.lef"
built = "build/flow/views/tempest_rdo.lef"

[[rebuilt]]
committed = "views/tempest_rdo_*.lib"
built = "build/flow/views/tempest_rdo_*.lib"

[[rebuilt]]
committed = "views/tempest_rdo_pins.tsv"
built = "build/flow/views/tempest_rdo_pins.tsv"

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

# Clock-domain crossings of the APB bridge (specification, Clocking; interface, Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_toggle", "u_apb.request_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-stage synchronizer cleared by either reset"

# Synthesis names each synchronizer's second stage after the output that it drives (rst_n_sync)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_reset_pclk.stage1", "u_apb.u_core_reset_pclk.rst_n_sync", "u_apb.u_core_level_pclk.stage1", "u_core_reset.stage1", "u_core_reset.rst_n_sync"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by a two-stage synchronizer in clk and in pclk; a second pclk synchronizer gives the APB side a copy whose second stage has no asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset_clk.stage1", "u_apb.u_apb_reset_clk.rst_n_sync", "u_apb.u_apb_reset_pclk.stage1", "u_apb.u_apb_reset_pclk.rst_n_sync"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released by a two-stage synchronizer in pclk and in clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_strb"]
reason = "the access is held in pclk from the request toggle's flip until its acknowledge returns, and clk captures it only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.return_rdata", "u_apb.return_slverr"]
reason = "the answer is held in clk from the acknowledge toggle's flip until the next request, and pclk captures it only on a new synchronized acknowledge"

# Supply bumps: each rail's M9 straps, every 50 um along y, the rails 25 um apart in x.
# A bump pad covers 16 um of its strap, so it feeds five points along it.
[power]
# activity of the sustained workload alone, the first case of the workload run
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["M9", 39.66, 17.0], ["M9", 39.66, 21.0], ["M9", 39.66, 25.0], ["M9", 39.66, 29.0], ["M9", 39.66, 33.0],
  ["M9", 39.66, 67.0], ["M9", 39.66, 71.0], ["M9", 39.66, 75.0], ["M9", 39.66, 79.0], ["M9", 39.66, 83.0],
  ["M9", 39.66, 117.0], ["M9", 39.66, 121.0], ["M9", 39.66, 125.0], ["M9", 39.66, 129.0], ["M9", 39.66, 133.0],
  ["M9", 39.66, 167.0], ["M9", 39.66, 171.0], ["M9", 39.66, 175.0], ["M9", 39.66, 179.0], ["M9", 39.66, 183.0],
  ["M9", 89.66, 17.0], ["M9", 89.66, 21.0], ["M9", 89.66, 25.0], ["M9", 89.66, 29.0], ["M9", 89.66, 33.0],
  ["M9", 89.66, 67.0], ["M9", 89.66, 71.0], ["M9", 89.66, 75.0], ["M9", 89.66, 79.0], ["M9", 89.66, 83.0],
  ["M9", 89.66, 117.0], ["M9", 89.66, 121.0], ["M9", 89.66, 125.0], ["M9", 89.66, 129.0], ["M9", 89.66, 133.0],
  ["M9", 89.66, 167.0], ["M9", 89.66, 171.0], ["M9", 89.66, 175.0], ["M9", 89.66, 179.0], ["M9", 89.66, 183.0],
  ["M9", 139.66, 17.0], ["M9", 139.66, 21.0], ["M9", 139.66, 25.0], ["M9", 139.66, 29.0], ["M9", 139.66, 33.0],
  ["M9", 139.66, 67.0], ["M9", 139.66, 71.0], ["M9", 139.66, 75.0], ["M9", 139.66, 79.0], ["M9", 139.66, 83.0],
  ["M9", 139.66, 117.0], ["M9", 139.66, 121.0], ["M9", 139.66, 125.0], ["M9", 139.66, 129.0], ["M9", 139.66, 133.0],
  ["M9", 139.66, 167.0], ["M9", 139.66, 171.0], ["M9", 139.66, 175.0], ["M9", 139.66, 179.0], ["M9", 139.66, 183.0],
  ["M9", 189.66, 17.0], ["M9", 189.66, 21.0], ["M9", 189.66, 25.0], ["M9", 189.66, 29.0], ["M9", 189.66, 33.0],
  ["M9", 189.66, 67.0], ["M9", 189.66, 71.0], ["M9", 189.66, 75.0], ["M9", 189.66, 79.0], ["M9", 189.66, 83.0],
  ["M9", 189.66, 117.0], ["M9", 189.66, 121.0], ["M9", 189.66, 125.0], ["M9", 189.66, 129.0], ["M9", 189.66, 133.0],
  ["M9", 189.66, 167.0], ["M9", 189.66, 171.0], ["M9", 189.66, 175.0], ["M9", 189.66, 179.0], ["M9", 189.66, 183.0],
  ["M9", 239.66, 17.0], ["M9", 239.66, 21.0], ["M9", 239.66, 25.0], ["M9", 239.66, 29.0], ["M9", 239.66, 33.0],
  ["M9", 239.66, 67.0], ["M9", 239.66, 71.0], ["M9", 239.66, 75.0], ["M9", 239.66, 79.0], ["M9", 239.66, 83.0],
  ["M9", 239.66, 117.0], ["M9", 239.66, 121.0], ["M9", 239.66, 125.0], ["M9", 239.66, 129.0], ["M9", 239.66, 133.0],
  ["M9", 239.66, 167.0], ["M9", 239.66, 171.0], ["M9", 239.66, 175.0], ["M9", 239.66, 179.0], ["M9", 239.66, 183.0],
  ["M9", 289.66, 17.0], ["M9", 289.66, 21.0], ["M9", 289.66, 25.0], ["M9", 289.66, 29.0], ["M9", 289.66, 33.0],
  ["M9", 289.66, 67.0], ["M9", 289.66, 71.0], ["M9", 289.66, 75.0], ["M9", 289.66, 79.0], ["M9", 289.66, 83.0],
  ["M9", 289.66, 117.0], ["M9", 289.66, 121.0], ["M9", 289.66, 125.0], ["M9", 289.66, 129.0], ["M9", 289.66, 133.0],
  ["M9", 289.66, 167.0], ["M9", 289.66, 171.0], ["M9", 289.66, 175.0], ["M9", 289.66, 179.0], ["M9", 289.66, 183.0],
]
sources.VSS = [
  ["M9", 14.66, 17.0], ["M9", 14.66, 21.0], ["M9", 14.66, 25.0], ["M9", 14.66, 29.0], ["M9", 14.66, 33.0],
  ["M9", 14.66, 67.0], ["M9", 14.66, 71.0], ["M9", 14.66, 75.0], ["M9", 14.66, 79.0], ["M9", 14.66, 83.0],
  ["M9", 14.66, 117.0], ["M9", 14.66, 121.0], ["M9", 14.66, 125.0], ["M9", 14.66, 129.0], ["M9", 14.66, 133.0],
  ["M9", 14.66, 167.0], ["M9", 14.66, 171.0], ["M9", 14.66, 175.0], ["M9", 14.66, 179.0], ["M9", 14.66, 183.0],
  ["M9", 64.66, 17.0], ["M9", 64.66, 21.0], ["M9", 64.66, 25.0], ["M9", 64.66, 29.0], ["M9", 64.66, 33.0],
  ["M9", 64.66, 67.0], ["M9", 64.66, 71.0], ["M9", 64.66, 75.0], ["M9", 64.66, 79.0], ["M9", 64.66, 83.0],
  ["M9", 64.66, 117.0], ["M9", 64.66, 121.0], ["M9", 64.66, 125.0], ["M9", 64.66, 129.0], ["M9", 64.66, 133.0],
  ["M9", 64.66, 167.0], ["M9", 64.66, 171.0], ["M9", 64.66, 175.0], ["M9", 64.66, 179.0], ["M9", 64.66, 183.0],
  ["M9", 114.66, 17.0], ["M9", 114.66, 21.0], ["M9", 114.66, 25.0], ["M9", 114.66, 29.0], ["M9", 114.66, 33.0],
  ["M9", 114.66, 67.0], ["M9", 114.66, 71.0], ["M9", 114.66, 75.0], ["M9", 114.66, 79.0], ["M9", 114.66, 83.0],
  ["M9", 114.66, 117.0], ["M9", 114.66, 121.0], ["M9", 114.66, 125.0], ["M9", 114.66, 129.0], ["M9", 114.66, 133.0],
  ["M9", 114.66, 167.0], ["M9", 114.66, 171.0], ["M9", 114.66, 175.0], ["M9", 114.66, 179.0], ["M9", 114.66, 183.0],
  ["M9", 164.66, 17.0], ["M9", 164.66, 21.0], ["M9", 164.66, 25.0], ["M9", 164.66, 29.0], ["M9", 164.66, 33.0],
  ["M9", 164.66, 67.0], ["M9", 164.66, 71.0], ["M9", 164.66, 75.0], ["M9", 164.66, 79.0], ["M9", 164.66, 83.0],
  ["M9", 164.66, 117.0], ["M9", 164.66, 121.0], ["M9", 164.66, 125.0], ["M9", 164.66, 129.0], ["M9", 164.66, 133.0],
  ["M9", 164.66, 167.0], ["M9", 164.66, 171.0], ["M9", 164.66, 175.0], ["M9", 164.66, 179.0], ["M9", 164.66, 183.0],
  ["M9", 214.66, 17.0], ["M9", 214.66, 21.0], ["M9", 214.66, 25.0], ["M9", 214.66, 29.0], ["M9", 214.66, 33.0],
  ["M9", 214.66, 67.0], ["M9", 214.66, 71.0], ["M9", 214.66, 75.0], ["M9", 214.66, 79.0], ["M9", 214.66, 83.0],
  ["M9", 214.66, 117.0], ["M9", 214.66, 121.0], ["M9", 214.66, 125.0], ["M9", 214.66, 129.0], ["M9", 214.66, 133.0],
  ["M9", 214.66, 167.0], ["M9", 214.66, 171.0], ["M9", 214.66, 175.0], ["M9", 214.66, 179.0], ["M9", 214.66, 183.0],
  ["M9", 264.66, 17.0], ["M9", 264.66, 21.0], ["M9", 264.66, 25.0], ["M9", 264.66, 29.0], ["M9", 264.66, 33.0],
  ["M9", 264.66, 67.0], ["M9", 264.66, 71.0], ["M9", 264.66, 75.0], ["M9", 264.66, 79.0], ["M9", 264.66, 83.0],
  ["M9", 264.66, 117.0], ["M9", 264.66, 121.0], ["M9", 264.66, 125.0], ["M9", 264.66, 129.0], ["M9", 264.66, 133.0],
  ["M9", 264.66, 167.0], ["M9", 264.66, 171.0], ["M9", 264.66, 175.0], ["M9", 264.66, 179.0], ["M9", 264.66, 183.0],
]
