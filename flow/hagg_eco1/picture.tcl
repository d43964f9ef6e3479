# The picture runs with the GUI, which stays open after an error: any error ends it with exit 1.
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # the ECO's region: cells without wires, fill or supply layers, and the new cells picked out
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set stream [open $::env(START_CELLS)]
  set start [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    dict set start $name 1
  }
  close $stream
  set picked 0
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 0
      incr picked
    }
  }
  puts "picture: $picked new cells picked out"
  set options [list -display_option {Instances/Physical/* false} -area $::env(PICTURE_AREA)]
  foreach layer {M7 M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
  exit
} message]} {
  puts stderr "region picture: $message"
  exit 1
}
