include = "signoff/lawu_jdd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lawu_jdd.v"
def = "build/flow/eco/lawu_jdd.def"
gds = "build/flow/final/lawu_jdd.gds"

# The workload run while both sectors stream through every unit.
[power]
workload = "test=workload"
from_ns = 2000
to_ns = 38400
# Made by scripts/feed_points.py build/flow/pdn/lawu_jdd.def
# Flip-chip bumps in a 50.0 um checkerboard from (25.0, 25.0) um, 12 on VDD and 12 on VSS,
# each moved onto the centre line of the nearest M9 strap of its net.
sources.VDD = [
  ["M9", 31.760, 25.000], ["M9", 118.160, 25.000], ["M9", 74.960, 75.000], ["M9", 182.960, 75.000],
  ["M9", 31.760, 125.000], ["M9", 118.160, 125.000], ["M9", 74.960, 175.000], ["M9", 182.960, 175.000],
  ["M9", 31.760, 225.000], ["M9", 118.160, 225.000], ["M9", 74.960, 275.000], ["M9", 182.960, 275.000],
]
sources.VSS = [
  ["M9", 72.360, 25.000], ["M9", 180.360, 25.000], ["M9", 29.160, 75.000], ["M9", 115.560, 75.000],
  ["M9", 72.360, 125.000], ["M9", 180.360, 125.000], ["M9", 29.160, 175.000], ["M9", 115.560, 175.000],
  ["M9", 72.360, 225.000], ["M9", 180.360, 225.000], ["M9", 29.160, 275.000], ["M9", 115.560, 275.000],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan chains are stitched by the layout flow; the RTL holds scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs_core.config_ack", "u_regs_core.status_req", "u_regs.status_ack"]
reason = "four-phase request and acknowledge of the register crossing, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.q", "u_regs.u_reset_sync.q"]
modes = ["func"]
reason = "each domain's synchronised reset, synchronised again into the other domain's half of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_data", "u_regs_core.status_data"]
to = ["u_regs_core.target_taps_0", "u_regs_core.target_taps_1", "u_regs.status_hold"]
reason = "held data, captured only after the request has passed its synchroniser"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot",
         "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, the protection attributes are ignored, and a tap register keeps 6 bits of each byte"
