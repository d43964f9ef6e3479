set design_block [ord::get_db_block]
set max_length 1200

# A synchronizer's first stage is found by its register name, meta, which only hagg_sync uses.
set sync_first_stage {[./]meta(\\\[[0-9]+\\\])?(\$.*)?$}
foreach name {scan_chain_ports scan_chain_report} {
  if {![info exists ::$name]} {
    error "scan_stitch: the flow sets no $name"
  }
}

# ports of each clock domain, such as "core_clk 16-30 cfg_clk 31"
set domain_ports [dict create]
foreach {clock range} $::scan_chain_ports {
  lassign [split $range -] low high
  if {$high eq ""} {
    set high $low
  }
  for {set index $low} {$index <= $high} {incr index} {
    dict lappend domain_ports $clock $index
  }
}

proc scan_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [list]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan_stitch: clock passes through [$inst getName] ($master)"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan flops by clock domain
set domain_flops [dict create]
foreach inst [$design_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_ports $clock]} {
    error "scan_stitch: [$inst getName] is clocked by '$clock', which has no scan ports"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domain_flops $clock [list $inst $x $y]
}

foreach clock [dict keys $domain_ports] {
  if {![dict exists $domain_flops $clock]} {
    error "scan_stitch: no scan flop is clocked by $clock"
  }
}

# serpentine order over strips of the core, cut into equal chains
set core [$design_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set site [[lindex [$design_block getRows] 0] getSite]
set row_height [$site getHeight]
set chains [list]
dict for {clock flops} $domain_flops {
  set ports [dict get $domain_ports $clock]
  set count [llength $flops]
  set chain_count [llength $ports]
  if {$count > $max_length * $chain_count} {
    error "scan_stitch: $count flops on $clock need more than $chain_count chains of $max_length"
  }

  set strip [expr {max($row_height, int(sqrt(2.0 * $core_area / $count)))}]
  set keyed [list]
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]

  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
    set members [list]
    foreach item [lrange $ordered $start [expr {$start + $length - 1}]] {
      lappend members [lindex $item 2]
    }
    incr start $length
    lappend chains [list [lindex $ports $chain] $clock $members]
  }
}

proc scan_qn_net {design_block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design_block "scan_qn_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# stitch
set loose_ties [list]
set report [list]
foreach chain $chains {
  lassign $chain index clock members
  set length [llength $members]
  if {$length == 0} {
    error "scan_stitch: chain $index on $clock is empty"
  }

  # a chain must not end on a synchronizer's first stage
  set last [expr {$length - 1}]
  if {[regexp $sync_first_stage [[lindex $members $last] getName]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![regexp $sync_first_stage [[lindex $members $other] getName]]} {
        set moved [lindex $members $other]
        lset members $other [lindex $members $last]
        lset members $last $moved
        break
      }
    }
    if {$other < 0} {
      error "scan_stitch: chain $index holds only synchronizer first stages"
    }
  }

  set scan_in [$design_block findBTerm "scan_in\[$index\]"]
  set scan_out [$design_block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design_block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_qn_net $design_block $inst]
  }

  # the RTL ties scan_out low, directly or through a buffer
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$driver eq "NULL"} {
    if {$out_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $net
  } elseif {[scan_is_tie [$driver getInst]]} {
    lappend loose_ties [$driver getInst]
    $scan_out disconnect
    $scan_out connect $net
  } else {
    set buffer [$driver getInst]
    set inputs [list]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set source [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    set source_driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
    if {$source_driver eq "NULL" || ![scan_is_tie [$source_driver getInst]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$buffer getName], not by a tie"
    }
    lappend loose_ties [$source_driver getInst]
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $net
  }

  lappend report [list $index $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# remove ties left without loads
lappend loose_ties [$design_block findInst scan_si_tie]
foreach inst [lsort -unique $loose_ties] {
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
if {[$design_block findInst scan_si_tie] ne "NULL"} {
  error "scan_stitch: scan_si_tie still drives scan inputs that no chain reached"
}

# chain report
set stream [open $::scan_chain_report w]
foreach row [linsert [lsort -integer -index 0 $report] 0 {chain clock length first last}] {
  puts $stream [join $row "  "]
  puts "scan_stitch: [join $row "  "]"
}
close $stream
