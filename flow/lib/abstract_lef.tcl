set lef $build/abstract/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream

# pins against the ports
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
set pins [lsort [lmap line [lsearch -all -inline -regexp $lines {^\s*PIN\s}] {lindex $line 1}]]
if {$pins ne $ports} {
  error "abstract: $lef has [llength $pins] pins for [llength $ports] ports"
}
if {[lsearch -regexp $lines {^\s*OBS\s*$}] < 0} {
  error "abstract: $lef has no obstructions"
}

# the die outside the outline, as rectangles in slabs between the corners' y values
set dbu [$block getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set box [$block getDieArea]
set edges {}
set heights {}
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $point x y
  lassign $next x_next y_next
  lappend heights $y
  if {$x == $x_next && $y != $y_next} {
    lappend edges [list $x [expr {min($y, $y_next)}] [expr {max($y, $y_next)}]]
  }
}
set heights [lsort -integer -unique $heights]
set notches {}
foreach low_y [lrange $heights 0 end-1] high_y [lrange $heights 1 end] {
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x low high
    if {$low <= $low_y && $high >= $high_y} { set x } else continue
  }]]
  foreach {left right} [concat [$box xMin] $crossings [$box xMax]] {
    if {$right > $left} {
      lappend notches [list $left $low_y $right $high_y]
    }
  }
}
if {![llength $notches]} {
  return
}

# The LEF's SIZE is the die's bounding box, and write_abstract_lef blocks it whole on each
# layer. The kit's technology LEF has no OVERLAP layer, and OpenROAD drops every obstruction
# of a macro that names an unknown layer, so each layer's whole-box obstruction is replaced by
# the die's outline as a polygon, which leaves the notch free for the chip's wires.
proc microns {values} {
  lmap value $values {format %.3f [expr {double($value) / $::dbu}]}
}
set full [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
set shapes [list "     POLYGON [join [microns [concat {*}$outline]]] ;"]
set edited {}
set inside 0
set layers 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
    lappend edited "  # the die is notched: its outline as a polygon on every layer, the notch left free"
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s} $line]} {
    incr layers
  } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
            && [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}] eq $full} {
    lappend edited {*}$shapes
    incr replaced
    continue
  }
  lappend edited $line
}
if {$replaced != $layers} {
  error "abstract: $lef blocks the whole die on $replaced of its $layers obstruction layers, so the notch was not written"
}
set stream [open $lef w]
puts -nonewline $stream [join $edited \n]
close $stream
puts "abstract: $lef, outline polygon on $layers layers, notch [join [lmap notch $notches {microns $notch}] {, }] um left free"
