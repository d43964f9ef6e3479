# A copy of the top without the vias from its grid down to the supply pins of the east quarter of
# one partition, which the check of the drop at every pin must fail.
read_db $::env(PIN_IR_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(CUT_PARTITION)]
if {$inst eq "NULL"} {
  error "no instance $::env(CUT_PARTITION)"
}
set box [$inst getBBox]
set east [expr {([$box xMin] + 3 * [$box xMax]) / 4}]

set pin_layers {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
  foreach geometry [$iterm getGeometries] {
    lappend pin_layers [[lindex $geometry 0] getName]
  }
}

set cut 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[[$via getBottomLayer] getName] ni $pin_layers} continue
      if {[$wire xMin] >= $east && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin]
          && [$wire yMax] <= [$box yMax]} {
        odb::dbSBox_destroy $wire
        incr cut
      }
    }
  }
}
if {!$cut} {
  error "no via lands on the supply pins of $::env(CUT_PARTITION)"
}
puts "cut $cut vias on the east quarter of $::env(CUT_PARTITION)"
write_db $::env(CUT_ODB)
