# scan clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan
# Shift holds the scan enable at 1, so every flop captures its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/margins.sdc

# The SRAMs have typical views only, so their own delays carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# tester budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
