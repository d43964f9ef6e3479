source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage groute {SS FF}
read_flow_constraints

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 {*}[tool_options detailed_route]

# Markers that stick beside fixed shapes, such as the vias of the grid, are given another try:
# the nets that they name lose their wires and are routed again.
for {set round 1} {$round <= $mend_rounds && [check_router_markers route]} {incr round} {
  set nets [marked_nets $build/reports/route_drc.rpt]
  puts "route: round $round, [llength $nets] nets routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 {*}[tool_options detailed_route]
}

# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is flagged.
set antenna_faults [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $antenna_faults antenna faults"

# The DEF stays for a look at a route that did not close.
save_stage route
if {[check_router_markers route]} {
  error "route: router markers left, see $build/reports/route_drc.rpt"
}
