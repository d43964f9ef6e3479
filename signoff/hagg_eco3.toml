include = ["signoff/hagg.limits.toml", "signoff/hagg_power.toml"]
design = "designs/hagg_eco3.json"

[files]
synth = "build/hagg_eco3/synth/hagg.v"
def = "build/hagg_eco3/final/hagg.def"
gds = "build/hagg_eco3/final/hagg.gds"

# ECO 3 on ECO 1's routed top, with targets from the size of the change (Plan, ECO 3)
[frozen]
start = "build/hagg_eco1/final/hagg.def"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[fault]]
patch = "tests/faults/eco3_ack_open.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/hagg_eco3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hagg_eco3_shift.sdc"]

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
lef = "build/hagg_bucket/abstract/hagg_bucket.lef"
gds = "build/hagg_bucket/final/hagg_bucket.gds"
lib = { slow = "build/hagg_bucket/abstract/hagg_bucket_ss.lib", typical = "build/hagg_bucket/abstract/hagg_bucket_tt.lib", fast = "build/hagg_bucket/abstract/hagg_bucket_ff.lib" }
# the partition's own run at 943 ps
report = "build/signoff/hagg_bucket/report.json"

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
