source flow/lib/common.tcl
source flow/lib/checks.tcl

read_db $start_db
apply_tool_settings tool_settings
read_timing {SS FF}
set clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# the start cells, for the route and repair after the edit
set stream [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

remove_fillers
global_route -start_incremental

# the patch's own commands
set touched [dict create]
set new_insts {}
proc eco_cell {name master x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
}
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
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}
source $patch_file
puts "eco: [llength $new_insts] new cells, [dict size $touched] nets touched"

# places: the mean of the pins that each new cell connects to
# A start net counts by its driver alone, since its loads may lie far away.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
for {set round 0} {$round < $place_rounds} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set new_net [string match eco3_* [$net getName]]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {$new_net || [$other isOutputSignal]} {
          lappend points [center [$other getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - 2000, round($x / [llength $points])))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, round($y / [llength $points])))}]
    $inst setLocation $x $y
  }
}

# only new cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach inst $new_insts {
  lassign [center $inst] x y
  puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# touched nets are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets lost their wires"
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
set stage groute
source flow/lib/timing_report.tcl
save_stage groute
