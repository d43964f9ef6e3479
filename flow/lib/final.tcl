source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage eco {SS FF}
read_flow_constraints

# filler of both flavours, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
drt::check_drc -output_file $build/reports/final_drc.rpt
if {[check_router_markers final]} {
  error "final: router markers left, see $build/reports/final_drc.rpt"
}

file mkdir $build/final
write_db $build/final.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_sdc -no_timestamp $build/final/$top.sdc

read_extracted $build/final/$top.spef
set stage final
source flow/lib/timing_report.tcl
report_to final_skew.rpt {
  foreach corner $::corners {
    report_clock_skew -scenes $corner -digits 1
  }
}
