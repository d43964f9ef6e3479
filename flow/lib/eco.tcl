source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage route {SS FF}
read_flow_constraints
read_extracted $build/reports/route.spef
set stage eco_before
source flow/lib/timing_report.tcl

# edits of the block on extracted wires, then the touched nets routed again
global_route -start_incremental
source flow/$block/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 {*}[tool_options detailed_route]
if {[check_router_markers eco]} {
  error "eco: router markers left, see $build/reports/eco_drc.rpt"
}

save_stage eco
read_extracted $build/reports/eco.spef
set stage eco
source flow/lib/timing_report.tcl
