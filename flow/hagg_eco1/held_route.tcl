# Detailed routing of the ECO's nets with the start wires held.
# The router moves loaded wires of other nets to make way, even under dont_touch, so every
# routed signal net is held for the route as a special net: its wire is detached from it and
# its shapes stand as special wires, which the router keeps. After the route each held net gets
# its own wire back. Only nets without wires are routed, and start wires on the pin layers over
# the new cells are given up first, since they would shut the new pins in.

# the layers whose wires and vias over a new cell shut its pins in: M1 for the vias up from the
# pins, M2 for the tracks that reach them
set pin_access_layers {M1 M2}

# the cells of release 1.0's top, fill aside, as the edit listed them
proc read_start_cells {} {
  set cells [dict create]
  set stream [open $::build/start_cells.txt]
  foreach name [split [string trim [read $stream]] \n] {
    dict set cells $name 1
  }
  close $stream
  return $cells
}

proc shape_layer {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

proc routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

# The routed nets with a wire or via on the pin layers over any of the cells give up their wires.
proc release_over {insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set released {}
  if {![llength $boxes]} {
    return $released
  }
  set shape [odb::dbShape]
  foreach net [routed_signal_nets] {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set over 0
    while {!$over && [$shapes next $shape]} {
      if {[shape_layer $shape] ni $::pin_access_layers} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  return $released
}

# A special net carries no routing rule, so the router would keep only the layer's own spacing
# from a held wire. Nets with a wider spacing rule, the clock tree's, stay as they are, and the
# router keeps its spacing from them.
# every routed signal net held, the clock tree's too where asked: returns the nets with their
# detached wires
proc hold_routed_nets {{hold_rule_nets 0}} {
  set held {}
  set shape [odb::dbShape]
  foreach net [routed_signal_nets] {
    if {!$hold_rule_nets && [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

# each held net gets its own wire back; the router gives a special net none
proc restore_held {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held route: [$net getName] was routed while held"
    }
    $wire attach $net
  }
}

# one route of the open nets, the rest held, with the markers' nets given up and routed again
# for at most $rounds further rounds; returns the names of the routed nets that gave up their wires
proc held_detailed_route {stage new_insts rounds} {
  set released [release_over $new_insts]
  puts "$stage: [llength $released] routed nets give up their wires over [llength $new_insts] new cells"
  set report $::build/reports/${stage}_drc.rpt
  for {set round 0} {$round <= $rounds} {incr round} {
    set open 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        incr open
      }
    }
    set held [hold_routed_nets]
    puts "$stage: round $round, $open nets routed, [llength $held] held"
    detailed_route -output_drc $report -verbose 1 {*}[tool_options detailed_route]
    restore_held $held
    if {![check_router_markers $stage]} {
      break
    }
    set marked [marked_nets $report]
    if {$round < $rounds} {
      foreach net $marked {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend released [$net getName]
        }
      }
      puts "$stage: [llength $marked] nets at markers routed again"
    }
  }
  return [lsort -unique $released]
}
