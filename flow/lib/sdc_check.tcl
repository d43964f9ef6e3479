source flow/lib/common.tcl

# A fresh session on the final netlist that reads one SDC alone and reports its slack at each
# corner. The project's constraints are read as SDC_ROLE project, and a written file as handoff,
# which must hold SDC commands only.
set mode $::env(MODE)
set role $::env(SDC_ROLE)
set sdc $::env(SDC)

if {$role eq "handoff"} {
  set commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_ideal_network set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_port_fanout_number set_propagated_clock
    set_sense set_timing_derate set_units set_wire_load_model
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports list
  }
  set stream [open $sdc]
  set text [read $stream]
  close $stream

  # The file runs in an interpreter that knows the commands above and nothing else: any other
  # command, such as source or the helper's, is collected, and a variable stops it.
  set checker [interp create -safe]
  foreach name [interp eval $checker {info commands}] {
    interp hide $checker $name
  }
  foreach name $commands {
    interp alias $checker $name {} concat
  }
  set foreign {}
  proc collect {name args} {
    lappend ::foreign $name
  }
  interp alias $checker unknown {} collect
  if {[catch {interp eval $checker $text} message]} {
    lappend foreign $message
  }
  interp delete $checker
  if {[llength $foreign]} {
    error "sdc_check: $sdc is not plain SDC: [join [lsort -unique $foreign] {, }]"
  }
}

read_physical
read_timing {SS TT FF}
read_verilog $build/final/$top.v
link_design $top
read_spef $build/final/$top.spef
set ::clock_tree_built 1
read_constraints $sdc

# the worst slack of each path group, and that of every path through a port, whose budget the
# helper turned into a number
report_to sdc_${mode}_$role.rpt {
  foreach corner $::corners {
    puts "corner $corner"
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
      report_checks -path_delay $side -scenes $corner -from [all_inputs -no_clocks] -format end \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -digits 3
      report_checks -path_delay $side -scenes $corner -to [all_outputs] -format end \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -digits 3
    }
  }
}
