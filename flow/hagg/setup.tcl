set top hagg
set sdc_func constraints/hagg_func.sdc
set sdc_shift constraints/hagg_shift.sdc

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set layer_adjustments {}
set mend_rounds 3
set groute_options {-critical_nets_percentage 0}

# The platform's wire values give M8 and M9 no resistance, which stops the drop analysis of
# the grid. These are the extraction rules' values, in the units of the platform's own.
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# floorplan
# The partitions stand 100.656 um apart, about two bump pitches, so that the middle of each lies
# 10 to 15 um from a bump column of either rail. Sign-off reads a partition's drop at the middle
# of its supply pins, and with 10 um channels the middles of u_bucket2 and u_bucket3 fell
# halfway between VSS columns.
set west_channel 11.664
set channel 3.456
set edge_channel 10.0
set strip_height 48.0
set output_stage_width 30.0
set spill_channel 8.0
set core_margin 0.54
set macro_halo 1.0
set tap_distance 25

# placement
set place_density 0.30
set place_options {-routability_driven}

# clock tree: port registers within 30 ps of the mean arrival, inside sign-off's 47 ps (5% of the period)
set clock_skew_limit 30

# repair after the tree: setup at SS, hold at SS and FF
# Sign-off read the partition's hold within 1 ps of the flow, so the top keeps 4 ps, which
# spares some 2,000 buffers on its scan links.
set setup_margin 10
set hold_margin 4

# inputs that keep a hold check in shift mode alone
set shift_hold_ports {core_rst_n cfg_rst_n}

# checks
# The top's own scan outputs are tied low until its chains are stitched, and have no arcs at
# the floorplan.
set excused_endpoints {scan_out*}

# scan chains by clock: port indices of scan_in and scan_out
set scan_chain_ports {core_clk 16-30 cfg_clk 31}
