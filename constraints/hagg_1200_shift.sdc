# Speed grade 1.2 GHz (Plan, Speed grade 1.2 GHz). The same constraints as
# constraints/hagg_shift.sdc, with the crossings bounded to one functional core_clk period of 833 ps.
# scan clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test ports
# Shift holds scan enable and test mode at 1, so the chains are timed and the reset ports
# drive the internal resets directly.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/margins.sdc

# The spill buffer macros have typical views only, so their own delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# clock crossings
# The tester may drive the two clock ports from separate channels, and no chain crosses
# between them, so crossings keep the functional bound of one core_clk period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 833
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 833
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# tester budget
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_inputs [get_ports {core_rst_n in_valid[*] in_key0[*] in_value0[*] in_key1[*] in_value1[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid[*] out_entry0[*] out_entry1[*]}]
for {set bit 0} {$bit < 31} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set cfg_inputs [get_ports {cfg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[31]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[31]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# core reset into the cfg_clk domain
# In shift the tester drives core_rst_n like any other input, and it also reaches the cfg_clk
# side through the register port's view of the core reset and the scan-mode bypass. Those paths
# get the scan period less the tester's 2000 ps, in place of the functional crossing bound.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks cfg_clk] 8000
