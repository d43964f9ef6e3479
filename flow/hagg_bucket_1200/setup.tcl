# Speed grade 1.2 GHz: release 1.0's partition layout, whose views and plain SDC are written
# again under the grade's constraints (Plan, Speed grade 1.2 GHz)
source flow/hagg_bucket/setup.tcl
set sdc_func constraints/hagg_bucket_1200_func.sdc
set sdc_shift constraints/hagg_bucket_1200_shift.sdc
