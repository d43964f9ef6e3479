source flow/hagg/setup.tcl

# start: release 1.0's routed top
set start_db build/hagg/final.odb
set patch_file $build/patch.tcl

# new cells
set scan_flop SDFHx1_ASAP7_75t_L
set place_rounds 30

# OUT_STALLS sits at the output stage, where out_ready arrives 490 ps into the cycle, and its
# count travels to the read mux instead, which has some 400 ps to spare. IN_STALLS sits with the
# other counters of hagg_csr.
set held_cells [list \
  [list {^u_csr\.out_stalls} {^u_output\.out_valid\\\[0\\\]}] \
  [list {^u_csr\.in_stalls} {^u_csr\.tuples_in\\\[0\\\]}]]

# clock: new leaves under the existing tree, 16 sinks at most against the tree's cluster size of 20
set leaf_clock_nets {clknet_leaf_*_core_clk}
set leaf_sink_limit 16

# scan: each counter joins the chain nearest to it
set scan_groups {{^u_csr\.in_stalls} {^u_csr\.out_stalls}}

# repair of the new nets: setup at SS, hold at SS and FF, as in the top's own flow
set eco_setup_margin 10
set eco_hold_margin 4
