# The partitions are sinks of this tree. Once their timing views are written from a built
# tree, they carry its insertion delay, and the top's tree is balanced against it.
set sram_clock_pins {fakeregfile_128x64 wclk fakeregfile_128x64 rclk}
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size 20
set sram_buffer BUFx12_ASAP7_75t_L
