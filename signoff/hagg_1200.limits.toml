# hagg_1200: the engine's top level at the 1.2 GHz speed grade, holding four hagg_bucket_1200
# partitions. Function, ports and outline are those of hagg; core_clk is 833 ps, and the port
# delays stay the same in ps, since the blocks beside the engine keep their own paths.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each partition counts with the power of its own run, macros included; the spill buffer's
# macros at the specification's 3 mW at 1.06 GHz, scaled by 1200/1060
[power]
macro_mw.fakeregfile_128x64 = 3.40

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# tuple input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# partial output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput, accepted tuples per 1,000 cycles
[[goal]]
figure = "bench_uniform_tuples_per_kcycle"
min = 1600

[[goal]]
figure = "bench_sweep_tuples_per_kcycle"
min = 1400

# the outline of the RTL freeze, so that the grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 88466
