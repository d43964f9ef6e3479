source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage floorplan SS
read_flow_constraints

# timing-driven unless the block's setup turns it off
if {![info exists place_timing_driven]} {
  set place_timing_driven 1
}
set timing_options [expr {$place_timing_driven ? {-timing_driven} : {}}]
global_placement {*}$timing_options -density $place_density {*}$place_options

# spare cells, in the flows that keep them
if {[info exists spare_clusters]} {
  source flow/lib/spares.tcl
}
set scan_chain_report $build/reports/scan_chains.rpt
source flow/lib/scan_stitch.tcl

# sign-off wants a buffer between every switching port and the logic
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
set stage place
source flow/lib/timing_report.tcl
save_stage place
