# ECO 1's repair on extracted wires, with the routed wires held while its changes route
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/hagg_eco1/held_route.tcl

load_stage route {SS FF}
read_flow_constraints
read_extracted $build/reports/route.spef
set stage eco_before
source flow/lib/timing_report.tcl

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
source flow/hagg_eco1/eco.tcl
detailed_placement
global_route -end_incremental

# cells that are new, moved or of another master here: their nets are routed again
set changed {}
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
}
puts "eco: [llength $changed] cells new, moved or changed, $opened of their nets lost their wires"
foreach inst $changed {
  puts "eco: changed [$inst getName] [[$inst getMaster] getName]"
}

set released [held_detailed_route eco $changed $mend_rounds]
set stream [open $build/reports/eco_released.txt w]
puts $stream [join $released \n]
close $stream
if {[check_router_markers eco]} {
  error "eco: router markers left, see $build/reports/eco_drc.rpt"
}

save_stage eco
read_extracted $build/reports/eco.spef
set stage eco
source flow/lib/timing_report.tcl
