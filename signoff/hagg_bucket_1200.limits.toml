# hagg_bucket_1200: the bucket partition of the 1.2 GHz speed grade, placed four times under
# hagg_1200. Function, memories and outline are those of hagg_bucket; core_clk is 833 ps.
kind = "block"
kit = "asap7"
cells = 13000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power per active macro: the specification's figures at 1.06 GHz, scaled by 1200/1060
[power]
macro_mw.fakeram_256x64 = 4.53
macro_mw.fakeram7_256x32 = 2.83

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the RTL freeze, so that the grade's partition fits the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 8934
