# ECO 3: the reset mend on ECO 1's top (Plan, ECO 3)
source flow/hagg/setup.tcl
set sdc_func constraints/hagg_eco3_func.sdc
set sdc_shift constraints/hagg_eco3_shift.sdc

# start: ECO 1's routed top
set start_db build/hagg_eco1/final.odb
set patch_file $build/patch.tcl

# each new cell is set at the mean of the pins that it connects to, a few times over
set place_rounds 10
