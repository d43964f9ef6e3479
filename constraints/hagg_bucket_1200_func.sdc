# Speed grade 1.2 GHz: core_clk at 833 ps (Plan, Speed grade 1.2 GHz). The same constraints
# as constraints/hagg_bucket_func.sdc with the period and the bounds of one core_clk period at 833 ps.
# clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# scan
# Functional use holds the scan enable at 0, so shift paths are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc

# The SRAMs have typical views only, so their own delays carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# partition boundary
# Both sides of the boundary are registered, so the top's flop and wire take 400 of the
# 833 ps in either direction.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary_inputs [all_inputs -no_clocks]
set boundary_outputs [all_outputs]
set_input_delay {*}$outside -max 400 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 400 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
