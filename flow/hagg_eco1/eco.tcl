# repair on extracted wires, of the ECO's own cells and the nets that reach them
set start_cells [dict create]
set stream [open $build/start_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
  dict set start_cells $name 1
}
close $stream

set kept {}
set open_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend kept $inst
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
    lappend kept $net
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
repair_design -slew_margin 5
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3 -max_buffer_percent $hold_buffer_percent {*}[tool_options eco_hold]
foreach object $kept {
  $object setDoNotTouch 0
}

# only new cells move in legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
