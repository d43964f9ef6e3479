set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef -library $lef }
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SYNTH_LIBS)
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  read_liberty {*}$::env(SYNTH_BLOCK_LIBS)
}
read_liberty {*}$::env(MACRO_LIBS)

# sources
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_HIERARCHY)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $module }
}

# Sign-off pairs registers with the RTL by name, so no register may be joined or dropped for
# being constant or equal to another, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
