# repair on extracted wires, of the ECO's own cells and the nets that reach them
set start_cells [read_start_cells]

set kept_cells {}
set kept_nets {}
set open_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend kept_cells $inst
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    lappend kept_nets $net
  }
}
foreach object [concat $kept_cells $kept_nets] {
  $object setDoNotTouch 1
}
# Slews are repaired with scan_mode free: held at 0, it leaves the test-mode nets untimed, and
# sign-off's electrical check counts their slews (run eco1-06).
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0

# The new leaves load their parents a little, and a start flop under those parents can lose a
# few ps of hold. Hold buffers may go on start nets, while start cells stay as they are.
foreach net $kept_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin 3 -max_buffer_percent $hold_buffer_percent {*}[tool_options eco_hold]
foreach cell $kept_cells {
  $cell setDoNotTouch 0
}

# only new cells move in legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
