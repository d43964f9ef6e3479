# ECO 2's edit: spare cells connected by the generated patch. Nets that lose a pin are routed
# again whole on the lower layers; nets that only gain pins keep their wires and the router adds
# their branches there; every other wire is held.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/hagg_eco1/held_route.tcl

read_db $start_db
apply_tool_settings tool_settings
read_timing {SS FF}
set clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the patch's own commands
set touched [dict create]
set losing [dict create]
set gained [dict create]
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: no pin $inst_name/$pin or net $net_name"
  }
  # spares and their tie nets are dont_touch, kept from repair; the edit alone reconnects them
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    dict set ::losing [$old getName] 1
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::touched $net_name 1
  dict lappend ::gained $net_name $iterm
}

global_route -start_incremental
source $patch_file

# A net that lost a pin, a spare's tie net among them, would keep a wire to that pin: it is
# routed again whole. A net that only gained pins keeps its wire, and stays out of the hold.
set gaining [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[dict exists $losing $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {[$net getWire] ne "NULL"} {
    dict set gaining $name 1
  }
}
puts "eco: [dict size $touched] nets touched, [dict size $losing] routed again whole, [dict size $gaining] keep their wires and gain branches"

# A net that gains pins but has wires above the ECO's layers cannot be routed with those wires
# there: given M5 and above the router dropped vias onto its upper wires (V4 to M6 on
# write_hit_ctrl and the CTRL decode of top1200-15), and held to the ECO's layers it routes the
# whole net again and drops them. Its new pins go instead on a net of their own for the route,
# which ends on a pin laid over the net's nearest wire on the ECO's layers; the net itself is
# held like any other, that wire left out of the hold. After the route the branch joins the
# net's wire and the pins join the net again.
lassign [lmap name [split $eco_signal_layers -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] \
  low_bottom low_top
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}
# a pin onto another net, the spares' dont_touch set aside for the move
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
set taps {}
foreach name [lsort [dict keys $gaining]] {
  set net [$block findNet $name]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set top 0
  set segments {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set level [shape_level $shape]
    set top [expr {max($top, $level)}]
    if {![$shape isVia] && $level >= $low_bottom && $level <= $low_top} {
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$top <= $low_top} {
    continue
  }
  set pins [dict get $gained $name]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  # the nearest segment long enough for a pin two pitches long, a pitch clear of either end
  set best ""
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set pitch [$layer getPitch]
    if {max($x1 - $x0, $y1 - $y0) < 4 * $pitch} {
      continue
    }
    set distance [box_distance [lrange $segment 1 4] $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$segment]
    }
  }
  if {$best eq ""} {
    error "eco: $name runs above [lindex [split $eco_signal_layers -] end] and has no wire on the ECO's layers to join"
  }
  lassign $best distance layer x0 y0 x1 y1
  set pitch [$layer getPitch]
  if {$x1 - $x0 >= $y1 - $y0} {
    set centre [expr {min(max(int($x), $x0 + 2 * $pitch), $x1 - 2 * $pitch)}]
    set pin_box [list [expr {$centre - $pitch}] $y0 [expr {$centre + $pitch}] $y1]
  } else {
    set centre [expr {min(max(int($y), $y0 + 2 * $pitch), $y1 - 2 * $pitch)}]
    set pin_box [list $x0 [expr {$centre - $pitch}] $x1 [expr {$centre + $pitch}]]
  }
  set tap_name eco2_tap_[llength $taps]
  set tap_net [odb::dbNet_create $block $tap_name]
  foreach iterm $pins {
    move_pin $iterm $tap_net
  }
  set bterm [odb::dbBTerm_create $tap_net $tap_name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin_box
  $bpin setPlacementStatus FIRM
  lappend taps [list $net $tap_net $bterm $pins $layer [list $x0 $y0 $x1 $y1]]
  dict unset gaining $name
  puts [format "eco: %s runs up to routing level %d; its %d new pins join it by %s on %s, %.1f um from them" \
    $name $top [llength $pins] $tap_name [$layer getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
# the joined wire of each tapped net, left out of its hold
proc release_taps {taps} {
  foreach tap $taps {
    lassign $tap net tap_net bterm pins layer rect
    set found 0
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box getTechLayer] eq $layer
            && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $rect} {
          odb::dbSBox_destroy $box
          incr found
        }
      }
    }
    if {!$found} {
      error "eco: the joined wire of [$net getName] is not in its hold"
    }
  }
}
# The global router gives up the wires of every net whose pins changed: those that only gained
# pins are kept aside while it routes and get their own wires back.
set kept_wires {}
foreach name [dict keys $gaining] {
  set net [$block findNet $name]
  set wire [$net getWire]
  $wire detach
  lappend kept_wires [list $net $wire]
}
set_routing_layers -signal $eco_signal_layers
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
foreach pair $kept_wires {
  lassign $pair net wire
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

# the cells are the base's, in their places
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    error "eco: cell $name is new or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: the edit removed cells"
}

# The router's markers other than those between a tapped net and its tap's net, or on a tapped
# net's pieces beside the tap's pin, which stand only while the two are apart; the merged wires
# are checked again below.
proc untapped_markers {report taps} {
  set pairs {}
  foreach tap $taps {
    lappend pairs [list [[lindex $tap 0] getName] [[lindex $tap 1] getName]]
  }
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set kept {}
  set starts [lmap found [regexp -all -inline -indices {violation type:} $text] {lindex $found 0}]
  if {![llength $starts]} {
    return {}
  }
  lappend starts [string length $text]
  for {set k 0} {$k < [llength $starts] - 1} {incr k} {
    set marker [string range $text [lindex $starts $k] [expr {[lindex $starts $k+1] - 1}]]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $marker] {set name}]]
    set own 0
    foreach pair $pairs {
      set outside 0
      foreach name $names {
        if {$name ni $pair} {
          incr outside
        }
      }
      if {[llength $names] && !$outside} {
        set own 1
      }
    }
    if {!$own} {
      lappend kept [list $marker $names]
    }
  }
  return $kept
}

# one route of the open nets, the rest held, and the markers' nets again for a few rounds
set report $build/reports/eco_drc.rpt
set tapped {}
foreach tap $taps {
  lappend tapped [[lindex $tap 0] getName]
}
for {set round 0} {$round <= $eco_rounds} {incr round} {
  # The clock tree's nets are held too: the few new wires keep the layers' own spacing from
  # them, and no clock wire above M4 may move.
  set held {}
  set branched {}
  foreach pair [hold_routed_nets 1] {
    if {[dict exists $gaining [[lindex $pair 0] getName]]} {
      lappend branched $pair
    } else {
      lappend held $pair
    }
  }
  restore_held $branched
  release_taps $taps
  puts "eco: round $round, [llength $held] nets held, [llength $branched] routed with their wires"
  # The branches of the nets that keep their wires may join those wires only on the ECO's own
  # layers: given M5 and above, the router dropped vias onto a net's upper wires (V4 to M6 on
  # write_hit_ctrl and the CTRL decode on top1200-15), which changes masks that the ECO keeps.
  detailed_route -output_drc $report -verbose 1 {*}[tool_options detailed_route] \
    -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
    -top_routing_layer [lindex [split $eco_signal_layers -] end]
  restore_held $held
  set markers [untapped_markers $report $taps]
  puts "eco: [llength $markers] router markers apart from those beside the taps' pins"
  if {![llength $markers]} {
    break
  }
  if {$round < $eco_rounds} {
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $tapped || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        puts "eco: $name routed again at a marker"
      }
    }
  }
}

# each branch joins its net's wire, and its pins the net
foreach tap $taps {
  lassign $tap net tap_net bterm pins
  set branch [$tap_net getWire]
  if {$branch eq "NULL"} {
    error "eco: [$tap_net getName] was not routed"
  }
  [$net getWire] append $branch
  odb::dbWire_destroy $branch
  foreach iterm $pins {
    move_pin $iterm $net
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $tap_net
}

# the joined wires checked again, the whole layout with them
if {[llength $taps]} {
  drt::check_drc -output_file $report
}

set stream [open $build/reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
save_stage eco
if {[check_router_markers eco]} {
  error "eco: router markers left, see $report"
}

read_extracted $build/reports/eco.spef
set stage eco
source flow/lib/timing_report.tcl
