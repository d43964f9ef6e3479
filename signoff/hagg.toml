include = "signoff/hagg.limits.toml"
design = "designs/hagg.json"

[files]
synth = "build/hagg/synth/hagg.v"
def = "build/hagg/final/hagg.def"
gds = "build/hagg/final/hagg.gds"

[[mode]]
name = "func"
sdc = ["constraints/hagg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hagg_shift.sdc"]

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
