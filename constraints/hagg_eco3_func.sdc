source constraints/hagg_func.sdc

# reset synchronizer to the ports that it closes
# The core reset synchronizer's stages reach in_ready and out_valid through the reset tree and the
# port gates. Their release comes at an edge where the port flops hold 0 from the reset, so the
# ports do not change, which the release assertions of hagg_ingress and hagg_output check in
# every bench run. The same cells pass the assertion from their clear, so each path is bounded to
# one period plus the port's output budget, which the bound counts in: the port is low within one
# period of the stage's output.
set_max_delay -ignore_clock_latency -from [get_cells {u_core_reset.sync_stage* u_core_reset.align_stage*}] \
  -to [get_ports in_ready] [expr {943 + 400}]
set_max_delay -ignore_clock_latency -from [get_cells {u_core_reset.sync_stage* u_core_reset.align_stage*}] \
  -to [get_ports {out_valid[*]}] [expr {943 + 490}]
