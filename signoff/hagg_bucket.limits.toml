# hagg_bucket: one bucket partition, hardened and placed four times under hagg
kind = "block"
kit = "asap7"
cells = 13000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the specification's 53% placement utilization, standard-cell area
# over the core less the macros, with the frozen RTL's placed cells (about 1,464 um2)
[[goal]]
figure = "die_area_um2"
max = 8934
