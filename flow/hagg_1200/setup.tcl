# Speed grade 1.2 GHz: the top of release 1.2's function at 833 ps, on release 1.0's floorplan
# (Plan, Speed grade 1.2 GHz)
source flow/hagg/setup.tcl
set sdc_func constraints/hagg_1200_func.sdc
set sdc_shift constraints/hagg_1200_shift.sdc

# release 1.0's routed top, whose outline and pins the grade keeps
set pin_start_def build/hagg/final/hagg.def

# clock tree: at 833 ps a skew bound of 30 ps made the tree builder hold its own skew to some
# 15 ps, with 120 more buffers and every register 35 to 55 ps later, and the tree changed from
# run to run. At 40 ps it builds release 1.0's tree, whose port registers lie within 7 ps of the
# mean arrival, inside sign-off's 41.65 ps (5% of the period).
set clock_skew_limit 40

# placement by wire length alone: synthesized against the spared partition's view, the netlist
# led timing-driven placement to pull u_merge's receive registers and u_output's skid and output
# registers under the first spill bank, whose corner the router could not close (runs top1200-04
# to -10); placed by wire length they stay west of the bank, as in release 2.0's top, and repair
# after the tree meets timing (Plan, Spare cells)
set place_timing_driven 0

# spare cells: 40 clusters of 18, every row within 25 um of one (Plan, Spare cells)
set spare_clusters 40
set spare_distance 25.0
set spare_clock core_clk
