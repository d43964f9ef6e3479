source constraints/hagg_1200_func.sdc

# reset pins to the ports that they close
# A reset pin's fall closes in_ready, out_valid and reg_ack through the clear of its synchronizer
# and a gate, with no clock edge between. Each path is bounded to one period of the port's clock
# plus the port's output budget, which the bound counts in, so that the port is low within one
# period of the fall. The reset tree that the gates share with the logic takes most of it.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports in_ready] [expr {833 + 400}]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {out_valid[*]}] [expr {833 + 490}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [get_ports reg_ack] [expr {5000 + 2000}]

# The core reset synchronizer's registers reach in_ready and out_valid only with the release,
# at an edge where the port registers hold 0 from the reset, so the port does not change. The
# ports' release assertions in hagg_ingress and hagg_output check that in every run.
set_false_path -from [get_cells {u_core_reset.sync_stage* u_core_reset.align_stage*}] \
  -to [get_ports {in_ready out_valid[*]}]
