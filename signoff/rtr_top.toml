include = "signoff/rtr_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/top/synth.v"
def = "build/flow_top/final.def"
gds = "build/flow_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/rtr_sram_inject_pkg.sv", "views/fakeregfile_128x64_model.v"]

[[macro]]
name = "netpll"
lef = "views/netpll.lef"
lib = { slow = "views/netpll_ss.lib", typical = "views/netpll_tt.lib", fast = "views/netpll_ff.lib" }
model = ["views/netpll_model.v"]

[[macro]]
name = "rtr_port"
lef = "build/flow_port/views/rtr_port.lef"
gds = "build/flow_port/views/rtr_port.gds"
lib = { slow = "build/flow_port/views/rtr_port_ss.lib", typical = "build/flow_port/views/rtr_port_tt.lib", fast = "build/flow_port/views/rtr_port_ff.lib" }

[power]
# feed points of the bumps on their M9 straps; the ground bump over the PLL's ground pin
# meets no strap there and is left out
sources.VDD = [
  ["M9", 12.080, 20.000], ["M9", 12.080, 100.000], ["M9", 12.080, 180.000], ["M9", 12.080, 260.000],
  ["M9", 12.080, 340.000], ["M9", 12.080, 420.000], ["M9", 60.080, 60.000], ["M9", 60.080, 140.000],
  ["M9", 60.080, 220.000], ["M9", 60.080, 300.000], ["M9", 60.080, 380.000], ["M9", 60.080, 460.000],
  ["M9", 92.080, 20.000], ["M9", 92.080, 100.000], ["M9", 92.080, 180.000], ["M9", 92.080, 260.000],
  ["M9", 92.080, 340.000], ["M9", 92.080, 420.000], ["M9", 140.080, 140.000], ["M9", 140.080, 220.000],
  ["M9", 140.080, 300.000], ["M9", 140.080, 380.000], ["M9", 140.080, 460.000], ["M9", 172.080, 100.000],
  ["M9", 172.080, 180.000], ["M9", 172.080, 260.000], ["M9", 172.080, 340.000], ["M9", 172.080, 420.000],
  ["M9", 220.080, 60.000], ["M9", 220.080, 140.000], ["M9", 220.080, 220.000], ["M9", 220.080, 300.000],
  ["M9", 220.080, 380.000], ["M9", 220.080, 460.000], ["M9", 252.080, 20.000], ["M9", 252.080, 100.000],
  ["M9", 252.080, 180.000], ["M9", 252.080, 260.000], ["M9", 252.080, 340.000], ["M9", 252.080, 420.000],
  ["M9", 300.080, 60.000], ["M9", 300.080, 140.000], ["M9", 300.080, 220.000], ["M9", 300.080, 300.000],
  ["M9", 300.080, 380.000], ["M9", 300.080, 460.000],
]
sources.VSS = [
  ["M9", 20.080, 60.000], ["M9", 20.080, 140.000], ["M9", 20.080, 220.000], ["M9", 20.080, 300.000],
  ["M9", 20.080, 380.000], ["M9", 20.080, 460.000], ["M9", 52.080, 20.000], ["M9", 52.080, 100.000],
  ["M9", 52.080, 180.000], ["M9", 52.080, 260.000], ["M9", 52.080, 340.000], ["M9", 52.080, 420.000],
  ["M9", 100.080, 60.000], ["M9", 100.080, 140.000], ["M9", 100.080, 220.000], ["M9", 100.080, 300.000],
  ["M9", 100.080, 380.000], ["M9", 100.080, 460.000], ["M9", 132.080, 20.000], ["M9", 132.080, 100.000],
  ["M9", 132.080, 180.000], ["M9", 132.080, 260.000], ["M9", 132.080, 340.000], ["M9", 132.080, 420.000],
  ["M9", 180.080, 140.000], ["M9", 180.080, 220.000], ["M9", 180.080, 300.000],
  ["M9", 180.080, 380.000], ["M9", 180.080, 460.000], ["M9", 212.080, 20.000], ["M9", 212.080, 100.000],
  ["M9", 212.080, 180.000], ["M9", 212.080, 260.000], ["M9", 212.080, 340.000], ["M9", 212.080, 420.000],
  ["M9", 260.080, 60.000], ["M9", 260.080, 140.000], ["M9", 260.080, 220.000], ["M9", 260.080, 300.000],
  ["M9", 260.080, 380.000], ["M9", 260.080, 460.000], ["M9", 292.080, 20.000], ["M9", 292.080, 100.000],
  ["M9", 292.080, 180.000], ["M9", 292.080, 260.000], ["M9", 292.080, 340.000], ["M9", 292.080, 420.000],
]
sources.VDDA = [
  ["M9", 140.080, 60.000], ["M9", 172.080, 20.000],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan, and its two chains are stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, unmapped addresses included, as the specification's register section states"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "registers are word-aligned, the protection bits are not used, and no writable field reaches above bit 21, so its byte strobe goes unread"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "a lockup latch stands where a spine chain passes from the core clock to the AXI clock, so that shifting does not depend on the skew between the two trees"

[[timing.port]]
name = "pll_cfg"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk_*_out"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "test_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# asynchronous inputs of the clock and reset block
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "u_pll.LOCK"]
to = ["u_clkrst.u_sync_rst_core.stage"]
modes = ["func"]
reason = "the core reset pin and the PLL lock clear the core reset synchronizer asynchronously and leave it through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_clkrst.u_sync_rst_axi.stage"]
modes = ["func"]
reason = "the AXI reset pin clears the AXI reset synchronizer asynchronously and leaves it through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_clkrst.u_sync_lock.stage"]
reason = "the PLL lock is read as the STATUS locked bit through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "u_pll.LOCK"]
modes = ["shift"]
reason = "in shift mode test_mode holds both synchronized resets inactive, so the reset pins and the lock reach no register that shifts"
