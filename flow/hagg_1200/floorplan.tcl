# Speed grade 1.2 GHz: release 1.0's floorplan, with every signal pin where release 1.0's routed
# top has it. Placed FIRM, the pins are kept by the pin placer that follows.
source flow/hagg/floorplan.tcl

proc pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> pins]} {
    error "pins_from_def: $def_file has no PINS section"
  }
  set count 0
  foreach entry [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$} $entry -> name rest]} {
      continue
    }
    if {[string match "*SPECIAL*" $rest]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $rest -> layer x1 y1 x2 y2]
        || ![regexp {(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N\s*$} $rest -> status x y]} {
      error "pins_from_def: cannot read pin $name of $def_file"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "pins_from_def: $name of $def_file is not a port of this design"
    }
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus FIRM
    incr count
  }
  set signal_ports [llength [lmap term [$block getBTerms] \
    {if {[$term getSigType] in {POWER GROUND}} continue; set term}]]
  if {$count != $signal_ports} {
    error "pins_from_def: $count pins read from $def_file for $signal_ports signal ports"
  }
  puts "floorplan: $count pins placed as in $def_file"
}
pins_from_def $pin_start_def
