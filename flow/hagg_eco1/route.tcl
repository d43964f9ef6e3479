# ECO 1's route: the new and touched nets, with release 1.0's wires held
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/hagg_eco1/held_route.tcl

load_stage groute {SS FF}
read_flow_constraints

set start_cells [read_start_cells]
set new_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_insts $inst
  }
}

set released [held_detailed_route route $new_insts $mend_rounds]
set stream [open $build/reports/route_released.txt w]
puts $stream [join $released \n]
close $stream

# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is flagged.
set antenna_faults [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $antenna_faults antenna faults"

save_stage route
if {[check_router_markers route]} {
  error "route: router markers left, see $build/reports/route_drc.rpt"
}
