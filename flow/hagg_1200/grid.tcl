# Speed grade 1.2 GHz: as release 1.0's top, with M5 straps at half the pitch. On the spared top
# (top1200-12) the static drop on VSS read 2.09% against 2%, at the ends of the rails beside the
# spill banks' clock pins in the 8 um channels between banks, where two BUFx12 of the SRAM clocks
# share a rail some 3.7 um from the nearest M5 strap. At half the pitch no row point lies more
# than 1.1 um from a strap.
# (flow/lib/grid.tcl, read first, set the default of 4.32; cell_grid reads the pitch when it runs)
set m5_strap_pitch 2.16
source flow/hagg/grid.tcl
