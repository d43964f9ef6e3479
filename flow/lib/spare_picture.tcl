# The picture runs with the GUI, which stays open after an error: any error ends it with exit 1.
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # cells without wires, fill or supply layers; spare cells picked out, and those that an ECO
  # took in a second colour
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set taken [dict create]
  if {[info exists ::env(TAKEN_SPARES)]} {
    set stream [open $::env(TAKEN_SPARES)]
    foreach line [split [read $stream] \n] {
      if {[regexp {^eco_connect \{(spare_c[^\}]+)\}} $line -> name]} {
        dict set taken $name 1
      }
    }
    close $stream
  }
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name]} {
      continue
    }
    gui::highlight_inst $name [expr {[dict exists $taken $name] ? 1 : 0}]
    incr spares
  }
  puts "picture: $spares spare cells picked out, [dict size $taken] of them taken"
  set options [list -display_option {Instances/Physical/* false}]
  if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
  } else {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    lappend options -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
  exit
} message]} {
  puts stderr "spare_picture: $message"
  exit 1
}
