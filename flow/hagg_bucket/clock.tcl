set sram_clock_pins {fakeram_256x64 clk fakeram7_256x32 clk}
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size 20
set sram_buffer BUFx12_ASAP7_75t_L
