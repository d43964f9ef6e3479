# Speed grade 1.2 GHz: core_clk at 833 ps (Plan, Speed grade 1.2 GHz). The same constraints
# as constraints/hagg_func.sdc with the period and the bounds of one core_clk period at 833 ps.
# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# test ports
# Functional use holds scan enable and test mode at 0, so shift paths and the reset bypass
# are timed in the shift mode alone.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/margins.sdc

# The spill buffer macros have typical views only, so their own delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# clock crossings
# core_clk and cfg_clk are asynchronous. Every crossing goes through a two-flop synchronizer or
# a handshake that holds its data stable until the far side has sampled it, so each path is
# bounded to one core_clk period, which keeps the bits of a word within one sampling edge, and
# has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 833
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 833
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# asynchronous resets
# In functional mode each reset port drives only the clear pins of its own synchronizer. It is
# given a zero delay on the clock of its domain so that it is timed at all, is bounded to one
# core_clk period like a crossing, and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] 833
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# tuple input
set tuple_inputs [get_ports {in_valid[*] in_key0[*] in_value0[*] in_key1[*] in_value1[*]}]
set_input_delay {*}$core_outside -max 400 $tuple_inputs
set_input_delay {*}$core_outside -min 0 $tuple_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# partial output
set partial_outputs [get_ports {out_valid[*] out_entry0[*] out_entry1[*]}]
set_output_delay {*}$core_outside -max 490 $partial_outputs
set_output_delay {*}$core_outside -min 0 $partial_outputs
set_input_delay {*}$core_outside -max 490 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan chain ends
# The chains are wired in functional use too, so their ends keep a budget here: the core_clk
# chains that of the partition boundary, and the cfg_clk chain on bit 31 that of the register port.
set core_chain_inputs {}
set core_chain_outputs {}
for {set bit 0} {$bit < 31} {incr bit} {
  lappend core_chain_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 400 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 400 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[31]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[31]}]
