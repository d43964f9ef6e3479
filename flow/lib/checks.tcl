proc fail_check {name lines} {
  set report $::build/reports/$name.fail
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  error "$name: [llength $lines] faults, first: [lindex $lines 0] (see $report)"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# every endpoint and port timed, but for names that match one of the excused patterns
proc check_constraints {{excused {}}} {
  tee -variable text -quiet {check_setup -verbose}
  set groups {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      dict lappend groups $heading $name
    } elseif {$line ne ""} {
      set heading $line
      dict set groups $heading {}
    }
  }
  set faults {}
  dict for {heading names} $groups {
    if {![llength $names]} {
      lappend faults $heading
    }
    foreach name $names {
      if {![matches_any $name $excused]} {
        lappend faults "$heading $name"
      }
    }
  }
  if {[llength $faults]} {
    fail_check constraints $faults
  }
}

# the centre of each signal pin of a macro on a track of its layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set tracks {}
  set off {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![dict exists $tracks $name]} {
      set grid [$block findTrackGrid $layer]
      if {$horizontal} {
        dict set tracks $name [lsort -integer -unique [$grid getGridY]]
      } else {
        dict set tracks $name [lsort -integer -unique [$grid getGridX]]
      }
    }
    set box [$iterm getBBox]
    if {$horizontal} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer [dict get $tracks $name] $centre] < 0} {
      lappend off [$mterm getName]
    }
  }
  return $off
}

# macros fixed, inside the core, on the manufacturing grid and on track, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid at $x $y"
    }
    set off [pins_off_track $inst]
    if {[llength $off]} {
      lappend faults "$name has [llength $off] pins off track, such as [lindex $off 0]"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    fail_check macros $faults
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      }
    }
  }
  if {[llength $faults]} {
    fail_check supplies $faults
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt
  }
  puts "check_supplies: every supply pin connected, VDD and VSS grids whole"
}

# the router's markers as its report lists them; none may stand
proc check_router_markers {stage} {
  set count [llength [marked_nets $::build/reports/${stage}_drc.rpt markers]]
  puts "$stage: $count router markers"
  return $count
}

# the signal nets that the router's report names, or with markers the markers themselves
proc marked_nets {report {what nets}} {
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {$what eq "markers"} {
    return [regexp -all -inline -line {^\s*violation type:.*$} $text]
  }
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
