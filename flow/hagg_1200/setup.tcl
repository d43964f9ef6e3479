# Speed grade 1.2 GHz: the top of release 1.2's function at 833 ps, on release 1.0's floorplan
# (Plan, Speed grade 1.2 GHz)
source flow/hagg/setup.tcl
set sdc_func constraints/hagg_1200_func.sdc
set sdc_shift constraints/hagg_1200_shift.sdc

# release 1.0's routed top, whose outline and pins the grade keeps
set pin_start_def build/hagg/final/hagg.def
