source flow/lib/common.tcl

load_stage final {SS}

# The timer follows a flop's clear to its output only when told to, and the constraints bound
# these paths from the synchronizer's stages alone (Plan, ECO 3).
set sta_preset_clear_arcs_enabled 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

set stream [open $build/reports/reset_delay.txt w]
puts $stream "pin  port  delay_ps"
foreach {pin ports} {core_rst_n {in_ready out_valid[0] out_valid[1] reg_ack} cfg_rst_n {reg_ack}} {
  foreach port $ports {
    set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max]
    if {[llength $paths] != 1} {
      error "reset_delay: [llength $paths] paths from $pin to $port"
    }
    set points [get_property [lindex $paths 0] points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $stream [format "%s  %s  %.1f" $pin $port $delay]
  }
}
close $stream
