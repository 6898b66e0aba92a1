[power]
workload = "test=workload"
from_ns = 2000
to_ns = 38400
# Made by scripts/feed_points.py build/flow/pdn/lawu_jdd.def --pad 16 --pitch 40 --origin 13.4 8.2
# Flip-chip bumps in a 40.0 um checkerboard from (13.4, 8.2) um, 20 on VDD and 20 on VSS,
# each moved onto the centre line of the nearest M9 strap of its net.
# Each bump feeds its net at points 4.0 um apart along every strap of the net under its 16.0 um pad.
sources.VDD = [
  ["M9", 10.560, 2.151], ["M9", 10.560, 6.151], ["M9", 10.560, 10.151], ["M9", 10.560, 14.151],
  ["M9", 96.960, 2.151], ["M9", 96.960, 6.151], ["M9", 96.960, 10.151], ["M9", 96.960, 14.151],
  ["M9", 172.560, 2.151], ["M9", 172.560, 6.151], ["M9", 172.560, 10.151], ["M9", 172.560, 14.151],
  ["M9", 53.760, 40.200], ["M9", 53.760, 44.200], ["M9", 53.760, 48.200], ["M9", 53.760, 52.200],
  ["M9", 53.760, 56.200], ["M9", 129.360, 40.200], ["M9", 129.360, 44.200], ["M9", 129.360, 48.200],
  ["M9", 129.360, 52.200], ["M9", 129.360, 56.200], ["M9", 10.560, 80.200], ["M9", 10.560, 84.200],
  ["M9", 10.560, 88.200], ["M9", 10.560, 92.200], ["M9", 10.560, 96.200], ["M9", 96.960, 80.200],
  ["M9", 96.960, 84.200], ["M9", 96.960, 88.200], ["M9", 96.960, 92.200], ["M9", 96.960, 96.200],
  ["M9", 172.560, 80.200], ["M9", 172.560, 84.200], ["M9", 172.560, 88.200], ["M9", 172.560, 92.200],
  ["M9", 172.560, 96.200], ["M9", 53.760, 120.200], ["M9", 53.760, 124.200], ["M9", 53.760, 128.200],
  ["M9", 53.760, 132.200], ["M9", 53.760, 136.200], ["M9", 129.360, 120.200], ["M9", 129.360, 124.200],
  ["M9", 129.360, 128.200], ["M9", 129.360, 132.200], ["M9", 129.360, 136.200], ["M9", 10.560, 160.200],
  ["M9", 10.560, 164.200], ["M9", 10.560, 168.200], ["M9", 10.560, 172.200], ["M9", 10.560, 176.200],
  ["M9", 96.960, 160.200], ["M9", 96.960, 164.200], ["M9", 96.960, 168.200], ["M9", 96.960, 172.200],
  ["M9", 96.960, 176.200], ["M9", 172.560, 160.200], ["M9", 172.560, 164.200], ["M9", 172.560, 168.200],
  ["M9", 172.560, 172.200], ["M9", 172.560, 176.200], ["M9", 53.760, 200.200], ["M9", 53.760, 204.200],
  ["M9", 53.760, 208.200], ["M9", 53.760, 212.200], ["M9", 53.760, 216.200], ["M9", 129.360, 200.200],
  ["M9", 129.360, 204.200], ["M9", 129.360, 208.200], ["M9", 129.360, 212.200], ["M9", 129.360, 216.200],
  ["M9", 10.560, 240.200], ["M9", 10.560, 244.200], ["M9", 10.560, 248.200], ["M9", 10.560, 252.200],
  ["M9", 10.560, 256.200], ["M9", 96.960, 240.200], ["M9", 96.960, 244.200], ["M9", 96.960, 248.200],
  ["M9", 96.960, 252.200], ["M9", 96.960, 256.200], ["M9", 172.560, 240.200], ["M9", 172.560, 244.200],
  ["M9", 172.560, 248.200], ["M9", 172.560, 252.200], ["M9", 172.560, 256.200], ["M9", 53.760, 280.200],
  ["M9", 53.760, 284.200], ["M9", 53.760, 288.200], ["M9", 53.760, 292.200], ["M9", 129.360, 280.200],
  ["M9", 129.360, 284.200], ["M9", 129.360, 288.200], ["M9", 129.360, 292.200],
]
sources.VSS = [
  ["M9", 50.760, 2.151], ["M9", 50.760, 6.151], ["M9", 50.760, 10.151], ["M9", 50.760, 14.151],
  ["M9", 137.160, 2.151], ["M9", 137.160, 6.151], ["M9", 137.160, 10.151], ["M9", 137.160, 14.151],
  ["M9", 18.360, 40.200], ["M9", 18.360, 44.200], ["M9", 18.360, 48.200], ["M9", 18.360, 52.200],
  ["M9", 18.360, 56.200], ["M9", 93.960, 40.200], ["M9", 93.960, 44.200], ["M9", 93.960, 48.200],
  ["M9", 93.960, 52.200], ["M9", 93.960, 56.200], ["M9", 169.560, 40.200], ["M9", 169.560, 44.200],
  ["M9", 169.560, 48.200], ["M9", 169.560, 52.200], ["M9", 169.560, 56.200], ["M9", 50.760, 80.200],
  ["M9", 50.760, 84.200], ["M9", 50.760, 88.200], ["M9", 50.760, 92.200], ["M9", 50.760, 96.200],
  ["M9", 137.160, 80.200], ["M9", 137.160, 84.200], ["M9", 137.160, 88.200], ["M9", 137.160, 92.200],
  ["M9", 137.160, 96.200], ["M9", 18.360, 120.200], ["M9", 18.360, 124.200], ["M9", 18.360, 128.200],
  ["M9", 18.360, 132.200], ["M9", 18.360, 136.200], ["M9", 93.960, 120.200], ["M9", 93.960, 124.200],
  ["M9", 93.960, 128.200], ["M9", 93.960, 132.200], ["M9", 93.960, 136.200], ["M9", 169.560, 120.200],
  ["M9", 169.560, 124.200], ["M9", 169.560, 128.200], ["M9", 169.560, 132.200], ["M9", 169.560, 136.200],
  ["M9", 50.760, 160.200], ["M9", 50.760, 164.200], ["M9", 50.760, 168.200], ["M9", 50.760, 172.200],
  ["M9", 50.760, 176.200], ["M9", 137.160, 160.200], ["M9", 137.160, 164.200], ["M9", 137.160, 168.200],
  ["M9", 137.160, 172.200], ["M9", 137.160, 176.200], ["M9", 18.360, 200.200], ["M9", 18.360, 204.200],
  ["M9", 18.360, 208.200], ["M9", 18.360, 212.200], ["M9", 18.360, 216.200], ["M9", 93.960, 200.200],
  ["M9", 93.960, 204.200], ["M9", 93.960, 208.200], ["M9", 93.960, 212.200], ["M9", 93.960, 216.200],
  ["M9", 169.560, 200.200], ["M9", 169.560, 204.200], ["M9", 169.560, 208.200], ["M9", 169.560, 212.200],
  ["M9", 169.560, 216.200], ["M9", 50.760, 240.200], ["M9", 50.760, 244.200], ["M9", 50.760, 248.200],
  ["M9", 50.760, 252.200], ["M9", 50.760, 256.200], ["M9", 137.160, 240.200], ["M9", 137.160, 244.200],
  ["M9", 137.160, 248.200], ["M9", 137.160, 252.200], ["M9", 137.160, 256.200], ["M9", 18.360, 280.200],
  ["M9", 18.360, 284.200], ["M9", 18.360, 288.200], ["M9", 18.360, 292.200], ["M9", 93.960, 280.200],
  ["M9", 93.960, 284.200], ["M9", 93.960, 288.200], ["M9", 93.960, 292.200], ["M9", 169.560, 280.200],
  ["M9", 169.560, 284.200], ["M9", 169.560, 288.200], ["M9", 169.560, 292.200],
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
