# Speed grade 1.2 GHz: as release 1.0's top, with the tree's buffers in SLVT (Plan, Clock insertion
# at the top). The partitions' clock pins lie 100 to 330 um from the clock port, and the top's
# registers are balanced against the partitions' insides, which the spared partition's views put
# 31 ps later than release 1.0's. In LVT the tree reached those pins at 141 to 150 ps at SS and
# its registers at a mean of 393.5 ps after the clock stage; the same placement with SLVT buffers
# reaches the pins at 93 to 106 ps and the registers at 336.2 ps, with the same number of buffers.
source flow/hagg/clock.tcl
set root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_buffer BUFx12_ASAP7_75t_SL
