# repair on extracted wires, of the ECO's own cells and the nets that reach them
set start_cells [dict create]
set stream [open $build/start_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
  dict set start_cells $name 1
}
close $stream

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
repair_design -slew_margin 5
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
