source flow/lib/common.tcl

set folder $::env(PIN_IR)
set partition $::env(PARTITION)
read_db $::env(PIN_IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# No Liberty is read, and set_layer_rc takes its units from the first Liberty file, so the
# platform's kohm and um are set by hand. Without them the values would be read as ohms per metre.
set_cmd_units -resistance kOhm -distance um
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# feed points and rail voltages
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set stream [open $folder/$name.vsrc]
  set first [split [gets $stream] ,]
  close $stream
  if {[llength $first] != 4} {
    error "$folder/$name.vsrc: no feed point on its first line"
  }
  set_pdnsim_net_voltage -net $name -voltage [string trim [lindex $first 3]]
  lappend rails $name
}

# power of every instance as sign-off counts it, but for the partitions, whose power the probes
# below draw in their stead
set power {}
set stream [open $folder/power.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell watts
  dict set power $name $watts
}
close $stream

set missing {}
set partition_watts {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] eq $partition} {
    dict set partition_watts $name [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
  }
  dict unset power $name
}
if {[llength $missing] || [dict size $power]} {
  error "$folder/power.tsv does not match the layout: [llength $missing] instances without power\
    ([lrange $missing 0 2]), [dict size $power] names not in the layout ([lrange [dict keys $power] 0 2])"
}
if {![dict size $partition_watts]} {
  error "no instance of $partition in the layout"
}

# Probes are small blocks whose one supply pin sits on a partition's pin shape, and the voltage
# file gives the grid's voltage at each of them. Some draw the partition's current in its stead:
# where its own sign-off saw that current leave the pins, or in equal shares at the middle of
# each pin shape, near where sign-off's solver at the top draws it. The others only read.
proc probe_master {layer use} {
  set name pin_ir_[string tolower $use]_[$layer getName]
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    return $master
  }
  set size [expr {double([$layer getWidth]) / $::dbu}]
  set lef $::folder/$name.lef
  set stream [open $lef w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $stream "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $stream "  PIN SUPPLY\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$layer getName] ;"
  puts $stream "        RECT 0 0 $size $size ;\n    END\n  END SUPPLY\nEND $name\n\nEND LIBRARY"
  close $stream
  read_lef -library $lef
  return [[ord::get_db] findMaster $name]
}

proc um {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

# a probe at x, y on one pin shape of a partition, listed in the probe table
proc add_probe {partition net kind shape x y} {
  lassign $shape index layer box
  set master [probe_master $layer [$net getSigType]]
  set half [expr {[$master getWidth] / 2}]
  set name pin_ir_probe_[incr ::probe_count]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - $half}] [expr {$y - $half}]
  $inst setPlacementStatus FIRM
  [$inst findITerm SUPPLY] connect $net
  set place [lmap value [list {*}$box $x $y] {um $value}]
  puts $::table [join [list $name $partition [$net getName] $kind $index {*}$place] ,]
  return $name
}

# the point of a shape nearest to x, y, on the shape's centre line
proc on_shape {shape x y} {
  lassign $shape index layer box
  lassign $box x1 y1 x2 y2
  set near_x [expr {min(max($x, $x1), $x2)}]
  set near_y [expr {min(max($y, $y1), $y2)}]
  set distance [expr {hypot($near_x - $x, $near_y - $y)}]
  if {$x2 - $x1 >= $y2 - $y1} {
    set near_y [expr {($y1 + $y2) / 2}]
  } else {
    set near_x [expr {($x1 + $x2) / 2}]
  }
  list $distance $near_x $near_y
}

# the partition's current by rail, as shares at points of its own frame in um
set sinks {}
foreach net $rails {
  set stream [open $folder/${net}_sinks.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    dict lappend sinks $net [split $line ,]
  }
  close $stream
}

set probe_step [expr {round(1.0 * $dbu)}]
set probe_count 0
set loads {}
set middles {}
set table [open $folder/probes.csv w]
puts $table "probe,partition,net,kind,shape,x1,y1,x2,y2,x,y"
foreach entry [macros_of $partition] {
  lassign $entry name inst
  set watts [dict get $partition_watts $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set rail [$net getName]
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend shapes [list [expr {[llength $shapes] + 1}] $layer $box]
    }
    if {![llength $shapes] || ![dict exists $sinks $rail]} {
      error "$name/[[$iterm getMTerm] getName]: [llength $shapes] pin shapes, no current map of $rail"
    }

    # readers along each shape, one in the middle of every step of its length
    foreach shape $shapes {
      lassign [lindex $shape 2] x1 y1 x2 y2
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      set steps [expr {max(1, int(ceil(double($length) / $probe_step)))}]
      for {set step 0} {$step < $steps} {incr step} {
        set along [expr {round(($step + 0.5) * $length / $steps)}]
        if {$horizontal} {
          add_probe $name $net pin $shape [expr {$x1 + $along}] [expr {($y1 + $y2) / 2}]
        } else {
          add_probe $name $net pin $shape [expr {($x1 + $x2) / 2}] [expr {$y1 + $along}]
        }
      }
    }

    # the partition's current where it leaves the pins, each point taken to the nearest shape
    set transform [$inst getTransform]
    foreach sink [dict get $sinks $rail] {
      lassign $sink x y share
      set point [odb::new_Rect [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      $transform apply $point
      set best {}
      foreach shape $shapes {
        set found [on_shape $shape [$point xMin] [$point yMin]]
        if {![llength $best] || [lindex $found 0] < [lindex $best 0]} {
          set best [list {*}$found $shape]
        }
      }
      lassign $best distance x y shape
      if {$distance > $probe_step} {
        error "$name $rail: the current at ($sink) lies [um $distance] um off the pin shapes"
      }
      dict set loads [add_probe $name $net sink $shape $x $y] [expr {$watts * $share}]
    }

    # On each shape the point nearest to the middle of the pins, where sign-off's solver joins a
    # macro's pin to its shapes. The one nearest of all is where sign-off reads the drop.
    set bbox [$iterm getBBox]
    set centre_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set points {}
    foreach shape $shapes {
      lappend points [list {*}[on_shape $shape $centre_x $centre_y] $shape]
    }
    set points [lsort -real -index 0 $points]
    set nearest [lindex $points 0 3]
    foreach point $points {
      lassign $point distance x y shape
      set kind [expr {$shape eq $nearest ? "centre" : "middle"}]
      dict set middles [add_probe $name $net $kind $shape $x $y] [expr {$watts / [llength $shapes]}]
    }
  }
}
close $table

proc solve {run} {
  foreach net $::rails {
    analyze_power_grid -net $net -vsrc $::folder/$net.vsrc -voltage_file $::folder/${net}_$run.csv
  }
}

# the partition's current where its own sign-off draws it from the pins
dict for {probe watts} $loads {
  set_pdnsim_inst_power -inst $probe -power $watts
}
solve spread

# the same current in equal shares at the middle of each pin shape
dict for {probe watts} $loads {
  set_pdnsim_inst_power -inst $probe -power 0
}
dict for {probe watts} $middles {
  set_pdnsim_inst_power -inst $probe -power $watts
}
solve middle
