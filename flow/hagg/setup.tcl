set top hagg
set sdc_func constraints/hagg_func.sdc
set sdc_shift constraints/hagg_shift.sdc

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

# The platform's wire values give M8 and M9 no resistance, which stops the drop analysis of
# the grid. These are the extraction rules' values, in the units of the platform's own.
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# floorplan
set channel 10.0
set strip_height 48.0
set output_stage_width 30.0
set spill_channel 8.0
set core_margin 0.54
set macro_halo 1.0
set tap_distance 25

# placement
set place_density 0.45
set place_options {}

# clock tree: sign-off holds port registers to 30 ps of the mean arrival
set clock_skew_limit 30

# checks
# The partitions' scan outputs have no timing arcs until their chains are stitched.
set excused_endpoints {scan_out*}
