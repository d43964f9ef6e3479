# Speed grade 1.2 GHz: as release 1.0's partition
source flow/hagg_bucket/grid.tcl
