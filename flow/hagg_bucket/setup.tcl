set top hagg_bucket
set sdc_func constraints/hagg_bucket_func.sdc
set sdc_shift constraints/hagg_bucket_shift.sdc

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set layer_adjustments {}
set mend_rounds 3
set groute_options {}
set power_layer_resistance {}

# floorplan
set utilization 0.53
set core_margin 0.54
set pin_channel 8.0
set valid_channel 4.32
set macro_halo 1.0
set macro_gap 0.24
set tap_distance 25

# placement
set place_density 0.62
set place_options {}

# clock tree: port registers within 30 ps of the mean arrival, inside sign-off's 47 ps (5% of the period)
set clock_skew_limit 30

# repair after the tree: setup at SS, hold at SS and FF
# Flat timing reads hold inside a block a few ps worse than the block alone, so the partition
# keeps 8 ps.
set setup_margin 10
set hold_margin 8

# inputs that keep a hold check in shift mode alone
set shift_hold_ports {}

# checks
set excused_endpoints {}

# scan chains by clock: port indices of scan_in and scan_out
set scan_chain_ports {core_clk 0-3}
