# worst over the corners loaded, then each corner by path group
report_to ${stage}_timing.rpt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner $::corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
}
report_to ${stage}_endpoints.rpt {
  report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}

# cells by threshold voltage, macros, taps and filler aside
set counts [dict create LVT 0 SLVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  switch -glob -- [$master getName] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
report_to ${stage}_design.rpt {
  report_design_area
  puts [format "cells %d: LVT %d, SLVT %d (%.1f%%), other %d" $total [dict get $counts LVT] \
    [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}] [dict get $counts other]]
  report_cell_usage -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
