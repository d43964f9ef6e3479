# The mean core_clk arrival of the top's own registers and the partitions' clock pins at SS
# after the clock stage, read with the slow corner alone loaded (with both, the mean reads some
# 10 ps later), on the clock stage that the make target has run again in a folder of its own
# with the partition views it names (Plan, Clock insertion at the top).
source flow/lib/common.tcl
load_stage clock SS
read_flow_constraints
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
  error "tree_probe: core_clk arrivals at [dict size $found] corners, where the slow one alone is loaded"
}
set times {}
dict for {pin time} [lindex [dict values $found] 0] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend times $time
  }
}
if {![llength $times]} {
  error "tree_probe: no register on core_clk"
}
set stream [open $::build/reports/tree_probe.txt w]
puts $stream [format "mean core_clk arrival at SS of the top's %d registers after the clock stage: %.1f ps" \
  [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
foreach pin [get_pins u_bucket*/core_clk] {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "tree_probe: no rising core_clk arrival at [get_full_name $pin]"
  }
  puts $stream [format "%s at SS: %.1f ps early, %.1f ps late" [get_full_name $pin] $early $late]
}
close $stream
puts "tree_probe: [string trim [read [set s [open $::build/reports/tree_probe.txt]]]][close $s]"
