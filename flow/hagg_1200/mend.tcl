# Speed grade 1.2 GHz: a round of repair on the routed and extracted top, in a session of its own
# after the eco stage, for slew and load misses that the routed wires bring and the estimate
# did not. The eco stage's repair splits long nets by estimate, and where every signal layer
# near the spill banks is closed the router can lead a new net round them: in top1200-14 a
# 73 um branch from a repair buffer beside the first spill bank was routed with 37 fF of wire
# and read 392 ps of slew at SS against the limit of 320. The nets are repaired on the
# extracted wires, routed again, and the stage is saved anew; with no miss nothing is changed.
source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage eco {SS FF}
read_flow_constraints
read_spef $build/reports/eco.spef

set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "mend: $misses slew and load misses on the routed wires"
if {$misses == 0} {
  return
}
report_to mend_before.rpt {
  report_check_types -max_slew -max_capacitance -violators
}

global_route -start_incremental
repair_design -slew_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/mend_drc.rpt -verbose 1 {*}[tool_options detailed_route]
if {[check_router_markers mend]} {
  error "mend: router markers left, see $build/reports/mend_drc.rpt"
}

save_stage eco
read_extracted $build/reports/eco.spef
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "mend: $misses slew and load misses after the round"
set stage eco
source flow/lib/timing_report.tcl
if {$misses} {
  error "mend: slew or load misses left, see $build/reports/eco_design.rpt"
}
