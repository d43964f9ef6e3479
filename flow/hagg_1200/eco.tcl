# Flat timing counts the core_clk port budgets from the mean arrival over both levels'
# registers, which sits some 20 ps before the top's own at FF because the partitions' registers
# are clocked earlier than the top's. The core_clk inputs therefore keep 20 ps more hold through
# the repair below, and the project's constraints are put back after it.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {in_valid[*] in_key0[*] in_value0[*] in_key1[*] in_value1[*] out_ready}]
for {set bit 0} {$bit < 31} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min -20 $core_inputs

# release 1.0's repair on extracted wires
source flow/hagg/eco.tcl

set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs

# Setup repair at global route joined in_valid[0] straight to a rebuilt gate, and sign-off wants
# a buffer or inverter between every input port and its logic, so such ports get a buffer again.
# Clocks and the test ports, which case analysis holds in both modes, are left as they are.
set skipped_ports [get_ports {core_clk cfg_clk scan_en scan_mode}]
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $skipped_ports $port] >= 0} {
    continue
  }
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set logic 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match {[BI][UN][FV]*} [get_property [get_cells -of_objects $load] ref_name]]} {
      incr logic
    }
  }
  if {$logic} {
    set index [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] \
      -buffer_name port_buffer_$index -net_name port_net_$index
    puts "eco: buffer put back on input $name, which met $logic logic pins"
  }
}
