source flow/lib/common.tcl

# One mode's constraints on the final layout, written out as plain SDC. The helper that the
# constraints source turns each port budget into a number against one register's clock pin,
# chosen here with every corner loaded so that the one file serves them all.
set mode $::env(MODE)
load_stage final {SS TT FF}
read_spef $build/final/$top.spef
read_constraints [set sdc_$mode]

set written $build/final/${top}_$mode.sdc
write_sdc -no_timestamp $written

# write_sdc names the SS library of the port driver, which a session of another corner lacks,
# so the driver is named by its cell alone, as in the constraints
set stream [open $written]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set stream [open $written w]
puts -nonewline $stream $text
close $stream
puts "mode_sdc: $written"
