# Speed grade 1.2 GHz: as release 1.0's top
source flow/hagg/eco.tcl
