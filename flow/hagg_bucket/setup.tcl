set top hagg_bucket
set sdc_func constraints/hagg_bucket_func.sdc
set sdc_shift constraints/hagg_bucket_shift.sdc

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set power_layer_resistance {}

# floorplan
set utilization 0.53
set core_margin 0.54
set pin_channel 8.0
set macro_halo 1.0
set tap_distance 25

# placement
set place_density 0.62
set place_options {}

# clock tree: sign-off holds port registers to 30 ps of the mean arrival
set clock_skew_limit 30

# checks
set excused_endpoints {}
