# last slew, load, setup and hold misses as extraction reads them
repair_design -slew_margin 5
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3 -max_buffer_percent $hold_buffer_percent {*}[tool_options eco_hold]
