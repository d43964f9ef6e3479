set design_block [ord::get_db_block]
set dbu [$design_block getDbUnitsPerMicron]
# one cluster (Plan, Spare cells)
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2

foreach name {spare_clusters spare_distance spare_clock} {
  if {![info exists ::$name]} {
    error "spares: the flow sets no $name"
  }
}

# sample points of the rows, every 2 um along a row and on every eighth row height
set samples [list]
set core [$design_block getCoreArea]
set row_height [[[lindex [$design_block getRows] 0] getSite] getHeight]
foreach row [$design_block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / $row_height) % 8} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
  lappend samples [list [expr {$x1 - 0.5}] $y]
}
if {[llength $samples] < $spare_clusters} {
  error "spares: [llength $samples] row samples for $spare_clusters clusters"
}

proc spare_nearest {point centres} {
  lassign $point x y
  set best -1
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

# Cluster centres: the farthest sample from those chosen, from the middle sample on, then
# moved to the mean of the samples nearest to each and back onto the nearest sample, so that
# the clusters spread evenly over the rows rather than along their edges.
set centres [list [lindex $samples [expr {[llength $samples] / 2}]]]
while {[llength $centres] < $spare_clusters} {
  set far ""
  set far_distance -1
  foreach point $samples {
    set distance [lindex [spare_nearest $point $centres] 1]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $point
    }
  }
  lappend centres $far
}
for {set round 0} {$round < 8} {incr round} {
  set sums [lrepeat $spare_clusters {0.0 0.0 0}]
  foreach point $samples {
    set nearest [lindex [spare_nearest $point $centres] 0]
    lassign [lindex $sums $nearest] sx sy count
    lset sums $nearest [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr count]]
  }
  set moved [list]
  foreach sum $sums centre $centres {
    lassign $sum sx sy count
    if {$count == 0} {
      lappend moved $centre
      continue
    }
    set mean [list [expr {$sx / $count}] [expr {$sy / $count}]]
    set snapped [lindex $samples [lindex [spare_nearest $mean $samples] 0]]
    lappend moved $snapped
  }
  set centres $moved
}
set reach 0.0
foreach point $samples {
  set reach [expr {max($reach, [lindex [spare_nearest $point $centres] 1])}]
}
puts [format "spares: %d clusters, every row sample within %.1f um of a centre" $spare_clusters $reach]
foreach centre $centres {
  puts [format "spares: centre %.2f %.2f" {*}$centre]
}
if {$reach > $spare_distance} {
  error [format "spares: row samples lie %.1f um from a cluster, over %.1f um" $reach $spare_distance]
}

# nets that the spare flops join: the clock port's net and the scan enable's
set clock_term [$design_block findBTerm $spare_clock]
set enable_term [$design_block findBTerm scan_en]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL" || $enable_term eq "NULL"
    || [$enable_term getNet] eq "NULL"} {
  error "spares: no net on port $spare_clock or scan_en"
}
set clock_net [$clock_term getNet]
set enable_net [$enable_term getNet]

proc spare_place {inst x y dbu} {
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Each cluster is laid out in a small block around its centre, for the legalizer to fit into the
# rows. Every input is tied low; the ties share the inputs, a few dozen pins each. Outputs stay
# open. The flop takes the clock at the port's net, so the tree gives it a leaf, and the
# stitcher puts it on a chain.
set cluster 0
set spare_count 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_c%02d" $cluster]
  set ties [list]
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set inst [odb::dbInst_create $design_block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie_$tie]
    set net [odb::dbNet_create $design_block ${prefix}_low_$tie]
    [$inst findITerm L] connect $net
    spare_place $inst [expr {$cx + 0.5 * $tie}] $cy $dbu
    lappend ties $net
  }
  set slot 0
  set pin_count 0
  foreach {role master count} $spare_mix {
    set master_db [[ord::get_db] findMaster $master]
    if {$master_db eq "NULL"} {
      error "spares: no master $master"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $design_block $master_db ${prefix}_${role}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$pin eq "SI"} {
          continue
        } else {
          $iterm connect [lindex $ties [expr {$pin_count % $spare_ties}]]
          incr pin_count
        }
      }
      spare_place $inst [expr {$cx - 1.5 + ($slot % 4) * 1.0}] [expr {$cy + ($slot / 4) * 0.27}] $dbu
      incr slot
      incr spare_count
    }
  }
  incr cluster
}
puts "spares: $spare_count spare cells in $cluster clusters"

# Spare gates and ties are kept from repair and from buffer removal. Flops stay free, since
# the tree builder stops at a flop that may not be touched.
foreach inst [$design_block getInsts] {
  set name [$inst getName]
  if {[string match spare_c* $name] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$design_block getNets] {
  if {[string match spare_c*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
