source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/grid.tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $top
apply_tool_settings tool_settings
read_constraints $sdc_func

source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps stand at both ends of every row piece as well, so the short rows of the pin channels
# are within reach of one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$block/grid.tcl

place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks {*}$pin_edges

source flow/lib/scan_swap.tcl
global_connect

check_macros
check_supplies
check_constraints $excused_endpoints
report_to floorplan_area.rpt report_design_area
save_stage floorplan
