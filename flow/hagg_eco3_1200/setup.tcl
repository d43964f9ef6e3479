# ECO 3: the reset mend on ECO 2's top of the 1.2 GHz grade, on its spare cells (Plan, ECO 3)
source flow/hagg_1200/setup.tcl
set sdc_func constraints/hagg_eco3_1200_func.sdc
set sdc_shift constraints/hagg_eco3_1200_shift.sdc

# start: ECO 2's routed top, whose free spares the change takes
set start_db build/hagg_eco2/final.odb
set patch_file $build/patch.tcl

# The nets ahead of in_ready's and out_valid's buffers run on M6 and M7 and lose a pin, so the
# change routes on every signal layer; the base layers and the power grid stay as they are.
set eco_signal_layers M2-M7
set eco_rounds 3
