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

# one route of the open nets, the rest held, and the markers' nets again for a few rounds
set report $build/reports/eco_drc.rpt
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
  puts "eco: round $round, [llength $held] nets held, [llength $branched] routed with their wires"
  detailed_route -output_drc $report -verbose 1 {*}[tool_options detailed_route]
  restore_held $held
  if {![check_router_markers eco]} {
    break
  }
  if {$round < $eco_rounds} {
    foreach net [marked_nets $report] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] routed again at a marker"
      }
    }
  }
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
