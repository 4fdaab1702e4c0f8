include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"
patience = 2

[files]
synth = "build/synth/port/synth.v"
def = "build/flow_port/final.def"
gds = "build/flow_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/rtr_sram_inject_pkg.sv", "views/fakeregfile_128x64_model.v"]

# the bench runs the whole router around this partition
[[macro]]
name = "netpll"
lef = "views/netpll.lef"
lib = { slow = "views/netpll_ss.lib", typical = "views/netpll_tt.lib", fast = "views/netpll_ff.lib" }
model = ["tb/rtr_pll_record_pkg.sv", "views/netpll_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

# port budgets, derived in the budgets section
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 4.0

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 4.0

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hint_*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "xo_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 4.0

[[timing.port]]
name = "xi_*"
modes = ["func"]
input_ns = [0.06, 0.65]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "occ_avg"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 4.0

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 4.0

[[timing.port]]
name = "throttle"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "port_id"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "xi_*"
modes = ["shift"]
input_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
