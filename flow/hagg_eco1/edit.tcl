source flow/lib/common.tcl
source flow/lib/checks.tcl

# release 1.0's routed top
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

# the start cells, for the repair rounds after routing
set stream [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

remove_fillers
global_route -start_incremental

# nets whose pins change lose their wires at the end
set touched [dict create]
set new_insts {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_inst {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  lappend ::new_insts $inst
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# where a net is driven, for the choice between copies of a net
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "eco: [$net getName] has no driver"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# counter cones from synthesis
source $patch_file
foreach cell $patch_cells {
  new_inst [lindex $cell 0] [lindex $cell 1]
}
set edge_pins {}
foreach connection $patch_pins {
  lassign $connection name pin kind nets
  set inst [$block findInst $name]
  if {$kind eq "new"} {
    attach $inst $pin [net_named [lindex $nets 0]]
  } else {
    set copies {}
    foreach copy $nets {
      set net [$block findNet $copy]
      if {$net eq "NULL"} {
        error "eco: no routed net $copy for $name/$pin"
      }
      lappend copies $net
    }
    attach $inst $pin [lindex $copies 0]
    lappend edge_pins [list $inst $pin $copies]
  }
}

# read mux of the new counters
# The old mux returns 0 at 0x09 and 0x0A, so each holding bit ORs in the counter bit that the
# address selects. The address flops and the counters give inverted outputs.
proc find_indexed {pattern} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set address [find_indexed {^u_reg_port\.request_addr\\\[(\d+)\\\]}]
set holding [find_indexed {^u_csr\.holding\\\[(\d+)\\\]}]
set in_stalls [find_indexed {^u_csr\.in_stalls\\\[(\d+)\\\]}]
set out_stalls [find_indexed {^u_csr\.out_stalls\\\[(\d+)\\\]}]
foreach {name size} {address 8 holding 32 in_stalls 32 out_stalls 32} {
  if {[dict size [set $name]] != $size} {
    error "eco: [dict size [set $name]] $name flops, want $size"
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [output_net [dict get $address $bit] QN]
}

set decode_and [new_inst eco1_read_address_high AND5x1_ASAP7_75t_L]
foreach pin {A B C D E} bit {2 4 5 6 7} {
  attach $decode_and $pin $address_n($bit)
}
attach $decode_and Y [net_named eco1_net_read_address_high]
set decode_in_low [new_inst eco1_read_in_low NOR2x1_ASAP7_75t_L]
attach $decode_in_low A $address_n(0)
attach $decode_in_low B $address_n(3)
attach $decode_in_low Y [net_named eco1_net_read_in_low]
set decode_out_low [new_inst eco1_read_out_low NOR2x1_ASAP7_75t_L]
attach $decode_out_low A $address_n(1)
attach $decode_out_low B $address_n(3)
attach $decode_out_low Y [net_named eco1_net_read_out_low]
set select_in [new_inst eco1_read_in_select_n NAND3x1_ASAP7_75t_L]
attach $select_in A [net_named eco1_net_read_in_low]
attach $select_in B $address_n(1)
attach $select_in C [net_named eco1_net_read_address_high]
attach $select_in Y [net_named eco1_net_read_in_select_n]
set select_out [new_inst eco1_read_out_select_n NAND3x1_ASAP7_75t_L]
attach $select_out A [net_named eco1_net_read_out_low]
attach $select_out B $address_n(0)
attach $select_out C [net_named eco1_net_read_address_high]
attach $select_out Y [net_named eco1_net_read_out_select_n]

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [dict get $holding $bit]
  set old_value [output_net $flop D]
  set counter_bit [new_inst eco1_read_counter_$bit OAI22x1_ASAP7_75t_L]
  attach $counter_bit A1 [net_named eco1_net_read_in_select_n]
  attach $counter_bit A2 [output_net [dict get $in_stalls $bit] QN]
  attach $counter_bit B1 [net_named eco1_net_read_out_select_n]
  attach $counter_bit B2 [output_net [dict get $out_stalls $bit] QN]
  attach $counter_bit Y [net_named eco1_net_read_counter_$bit]
  set merge [new_inst eco1_read_merge_$bit OR2x2_ASAP7_75t_L]
  attach $merge A $old_value
  attach $merge B [net_named eco1_net_read_counter_$bit]
  attach $merge Y [net_named eco1_net_read_value_$bit]
  attach $flop D [net_named eco1_net_read_value_$bit]
}
puts "eco: [llength $new_insts] new cells"

# first places: the mean of the pins that each new cell connects to
# A start net counts by its driver, since its loads may lie far away.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
# The read patch and the counters' cones pull apart, so that the count bits make the only long
# wires: a read cell is not drawn to a counter, nor a cone cell to a read cell.
proc is_read {inst} {
  string match eco1_read_* [$inst getName]
}
proc anchor_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[string match eco1_* [$net getName]]} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {[is_read $inst] && $driver ne "" && [regexp {_stalls} [$driver getName]]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [is_read $inst] == [is_read [$other getInst]] || \
            [$other getInst] ne $inst && [is_read $inst] && ![dict exists $::is_new [[$other getInst] getName]]} {
          lappend points [center [$other getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    } else {
      lappend points [driver_point $net]
    }
  }
  return $points
}
set core [$block getCoreArea]
set held [dict create]
foreach pair $held_cells {
  lassign $pair pattern anchor
  if {$anchor eq ""} {
    error "eco: held cells $pattern have no anchor"
  }
  set anchor_inst ""
  foreach inst [$block getInsts] {
    if {[regexp $anchor [$inst getName]]} {
      set anchor_inst $inst
    }
  }
  if {$anchor_inst eq ""} {
    error "eco: no start cell matches $anchor"
  }
  foreach inst $new_insts {
    if {[regexp $pattern [$inst getName]]} {
      dict set held [$inst getName] [center $anchor_inst]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[center [lindex [dict values $holding] 0]]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < $place_rounds} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $held [$inst getName]]} {
      $inst setLocation {*}[dict get $held [$inst getName]]
      continue
    }
    set points [anchor_points $inst]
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
  if {![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# each edge pin takes the copy of its net that is driven nearest
foreach edge $edge_pins {
  lassign $edge inst pin copies
  set best [lindex $copies 0]
  foreach copy $copies {
    if {[distance [driver_point $copy] [center $inst]] < [distance [driver_point $best] [center $inst]]} {
      set best $copy
    }
  }
  attach $inst $pin $best
}

# clock: each counter's flops on new leaves, each a copy of the nearest leaf that clocks ungated
# flops, driven from that leaf's parent and set amid its flops
# Sinks added to the existing leaves came later at their other flops and cost those flops' hold;
# leaves of the partitions' clock pins arrive early by the partitions' own insertion delay.
proc flops_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[matches_any [$net getName] $leaf_clock_nets] && [flops_only $net]} {
    lappend leaves [list $net [driver_point $net]]
  }
}
set flops {}
foreach inst $new_insts {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lappend flops $inst
  }
}
proc middle_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set x [expr {$x + [lindex [center $inst] 0]}]
    set y [expr {$y + [lindex [center $inst] 1]}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}
set new_leaves {}
foreach group $scan_groups {
  set members {}
  foreach flop $flops {
    if {[regexp $group [$flop getName]]} {
      lappend members [list $flop {*}[center $flop]]
    }
  }
  set members [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]
  set count [expr {int(ceil([llength $members] / double($leaf_sink_limit)))}]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set sinks [lrange $members $first [expr {$first + $size - 1}]]
    set middle [middle_of $sinks]
    set nearest [lindex $leaves 0]
    foreach leaf $leaves {
      if {[distance [lindex $leaf 1] $middle] < [distance [lindex $nearest 1] $middle]} {
        set nearest $leaf
      }
    }
    foreach iterm [[lindex $nearest 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set model [$iterm getInst]
      }
    }
    set name eco1_clock_leaf_[llength $new_leaves]
    set leaf_net [net_named eco1_net_clock_leaf_[llength $new_leaves]]
    set leaf [new_inst $name [[$model getMaster] getName]]
    $leaf setLocation {*}$middle
    $leaf setPlacementStatus PLACED
    attach $leaf A [[$model findITerm A] getNet]
    attach $leaf Y $leaf_net
    $leaf_net setSigType CLOCK
    foreach flop $sinks {
      attach $flop CLK $leaf_net
    }
    lappend new_leaves $leaf
    puts "eco: $name clocks [llength $sinks] flops of $group, a copy of [$model getName]"
  }
}

# scan: each group of new flops joins the chain at the start flop nearest to it, ordered by
# location
set joined [dict create]
foreach group $scan_groups {
  set members {}
  foreach flop $flops {
    if {[regexp $group [$flop getName]]} {
      lappend members $flop
    }
  }
  if {![llength $members]} {
    error "eco: no new flop matches $group"
  }
  set x 0
  set y 0
  foreach flop $members {
    set x [expr {$x + [lindex [center $flop] 0]}]
    set y [expr {$y + [lindex [center $flop] 1]}]
  }
  set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set after ""
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [[$inst getMaster] getName] ne $scan_flop} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![matches_any [$clock getName] $leaf_clock_nets]} continue
    if {$after eq "" || [distance [center $inst] $middle] < [distance [center $after] $middle]} {
      set after $inst
    }
  }
  set link [[$after findITerm SI] getNet]
  set scan_enable [[$after findITerm SE] getNet]
  set previous [driver_point $link]
  set left $members
  while {[llength $left]} {
    set nearest 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance [center [lindex $left $index]] $previous] < [distance [center [lindex $left $nearest]] $previous]} {
        set nearest $index
      }
    }
    set flop [lindex $left $nearest]
    attach $flop SI $link
    attach $flop SE $scan_enable
    set link [output_net $flop QN]
    set previous [center $flop]
    set left [lreplace $left $nearest $nearest]
  }
  attach $after SI $link
  dict set joined [$after getName] [llength $members]
  puts "eco: [llength $members] flops joined the chain ahead of [$after getName]"
}

# the chain report of release 1.0, with each chain traced again from its scan input
# Repair put buffers and inverter pairs on some links, so the trace passes through both.
proc chain_step {net} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list end [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  error "eco: the chain ends at [$net getName] with no scan input or output"
}
proc chain_walk {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while 1 {
    lassign [chain_step $net] kind next
    if {$kind eq "end"} {
      if {$next ne "scan_out\[$index\]"} {
        error "eco: chain $index ends at $next"
      }
      return $members
    }
    lappend members $next
    if {[llength $members] > 2000} {
      error "eco: chain $index does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
}
set stream [open [file join [file dirname $start_db] reports scan_chains.rpt]]
set release_chains [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set grown {}
set rows [list [list chain clock length first last]]
foreach row $release_chains {
  lassign $row index clock length first last
  set members [chain_walk $index]
  set added 0
  dict for {name count} $joined {
    if {[lsearch -exact $members [$block findInst $name]] >= 0} {
      incr added $count
    }
  }
  if {[llength $members] != $length + $added} {
    error "eco: chain $index holds [llength $members] flops, release 1.0 $length and $added new"
  }
  if {$added} {
    lappend grown "$index ([llength $members])"
  }
  lappend rows [list $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set stream [open $build/reports/scan_chains.rpt w]
foreach row $rows {
  puts $stream [join $row "  "]
}
close $stream
puts "eco: chains grown, with their lengths: $grown"

# repair of the new and touched nets alone
estimate_parasitics -placement
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    lappend kept $net
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
foreach object $kept {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# start cells keep their status, so that only new cells count as placed by the ECO
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# new and changed nets are routed again
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them lost their wires"
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
# the edit ends at global route, where the top's own detailed routing takes over
set stage groute
source flow/lib/timing_report.tcl
save_stage groute
