# ECO 2: CTRL.sweep_hold on the spared top of the 1.2 GHz grade, in metal alone (Plan, ECO 2)
source flow/hagg_1200/setup.tcl

# start: the grade's routed top with its spare cells
set start_db build/hagg_1200/final.odb
set patch_file $build/patch.tcl

# The ECO routes its nets on M2 to M4 alone, so that M5 and above, with their vias, stay the
# base's masks.
set eco_signal_layers M2-M4
set eco_rounds 3
