include = ["signoff/hagg_1200.limits.toml", "signoff/hagg_power.toml"]
design = "designs/hagg_eco3_1200.json"

[files]
synth = "build/hagg_eco3_1200/synth/hagg.v"
def = "build/hagg_eco3_1200/final/hagg.def"
gds = "build/hagg_eco3_1200/final/hagg.gds"

# ECO 3 on ECO 2's top of the grade, on its spares: every cell and fill in its place, the pins
# and outline, and the power grid from V7 up as ECO 2's top has them (Plan, ECO 3)
[frozen]
start = "build/hagg_eco2/final/hagg.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a change in the metal masks alone, routed on the signal layers with every other net held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[fault]]
patch = "tests/faults/eco3_power_up_armed.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/hagg_eco3_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hagg_eco3_1200_shift.sdc"]

# The chains stay wired in functional use, so their ends keep a budget: the cfg_clk chain on
# bit 31 that of the register port, the core_clk chains that of the partition boundary.
[[timing.port]]
name = "scan_*[31]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "hagg_bucket"
lef = "build/hagg_bucket_1200/abstract/hagg_bucket.lef"
gds = "build/hagg_bucket_1200/final/hagg_bucket.gds"
lib = { slow = "build/hagg_bucket_1200/abstract/hagg_bucket_ss.lib", typical = "build/hagg_bucket_1200/abstract/hagg_bucket_tt.lib", fast = "build/hagg_bucket_1200/abstract/hagg_bucket_ff.lib" }
# the grade's own partition run
report = "build/signoff/hagg_bucket_1200/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_csr.acknowledge"]
reason = "four-phase register handshake: the request level into core_clk and the acknowledge level back into cfg_clk, each through hagg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "held from before the request rises until the acknowledge has been seen; the core samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.holding"]
reason = "loaded before the acknowledge rises and held; the cfg side samples it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_stage", "u_core_reset_cfg.sync_stage"]
modes = ["func"]
reason = "the core reset pin, synchronized in core_clk for the core logic and in cfg_clk so that the register port sees a core reset at once"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_stage"]
modes = ["func"]
reason = "the cfg reset pin, synchronized in cfg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset pins drive the internal resets directly, under the tester's control, so that the synchronizers are bypassed"

# Bits 31 to 24 of the write data belong to no register field (Interface, Register port), so
# they are read by nothing.
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits above every register field are ignored, as the interface specification states"
