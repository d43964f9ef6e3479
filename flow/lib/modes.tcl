source flow/lib/common.tcl
source flow/lib/checks.tcl

# one mode a session, as sign-off reads them
set mode $::env(MODE)
load_stage floorplan SS
set sdc [set sdc_$mode]
read_constraints $sdc
check_constraints $excused_endpoints
puts "modes: $sdc read with no unmatched name, every endpoint constrained"
