# Speed grade 1.2 GHz: release 1.0's partition netlist laid out again at 833 ps on the outline
# of the RTL freeze, with spare cells (Plan, Speed grade 1.2 GHz; Plan, Spare cells)
source flow/hagg_bucket/setup.tcl
set sdc_func constraints/hagg_bucket_1200_func.sdc
set sdc_shift constraints/hagg_bucket_1200_shift.sdc

# clock tree: routing adds up to 25 ps to the tree's skew, so the port registers are held
# within 15 ps here for sign-off's 41.65 ps (5% of the period)
set clock_skew_limit 15

# spare cells: 18 clusters of 18, every row within 20 um of one
set spare_clusters 18
set spare_distance 20.0
set spare_clock core_clk
