include = "signoff/hagg_bucket_1200.limits.toml"
design = "designs/hagg_bucket_1200.json"

# Speed grade 1.2 GHz (Plan, Speed grade 1.2 GHz): release 1.0's partition layout, copied into
# the grade's folder, judged at 833 ps.
[files]
synth = "build/hagg_bucket_1200/synth/hagg_bucket.v"
def = "build/hagg_bucket_1200/final/hagg_bucket.def"
gds = "build/hagg_bucket_1200/final/hagg_bucket.gds"

[[mode]]
name = "func"
sdc = ["constraints/hagg_bucket_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hagg_bucket_1200_shift.sdc"]

# the boundary is registered on both sides, so the top keeps 400 ps of the period for its flop and wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the partition is tested where it stands, so the top's spill buffer is simulated with it
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
