source flow/lib/common.tcl

set corner $::env(CORNER)
set view [string tolower $corner]
file mkdir $build/abstract
load_stage final $corner

# The model is timed without set_driving_cell, which would put the clock port's driver into
# every arc and hide hold at the top.
proc without_drivers {sdc} {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend kept [without_drivers $inner]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

set view_sdc $build/abstract/${top}_$view.sdc
set stream [open $view_sdc w]
puts $stream [without_drivers $sdc_func]
close $stream
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$top.spef

write_timing_model -library_name ${top}_$view -cell_name $top $build/abstract/${top}_$view.lib
if {$corner eq "SS"} {
  source flow/lib/abstract_lef.tcl
}
