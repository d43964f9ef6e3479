# Speed grade 1.2 GHz: scan shift keeps its 10 ns period and the partition has no crossing,
# so its shift constraints are those of release 1.0.
source constraints/hagg_bucket_shift.sdc
