source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage clock {SS FF}
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose -congestion_report_file $build/reports/congestion.rpt {*}$groute_options
estimate_parasitics -global_routing
set stage groute_before_repair
source flow/lib/timing_report.tcl

# repair on the global routes, then the touched nets routed again
# Detailed routes run longer than global ones, so repair keeps 10% of each slew limit in hand.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
set stage groute
source flow/lib/timing_report.tcl
save_stage groute
