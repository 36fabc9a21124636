# Thinned grid case

# Remove every other M8 strap of VDD and its M9 bundles from a copy of the database
# The pads, their bars and the lower layers stay, so the grid stays connected and only its
# drop rises.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set long [expr {20 * [$block getDbUnitsPerMicron]}]
set straps {}
set m8_index 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || max([$box getDX], [$box getDY]) <= $long} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9" || ($layer eq "M8" && [incr m8_index] % 2)} {
      lappend straps $box
    }
  }
}

# Remove the vias on those straps too, since a via left on one side only fails the connectivity
# check before the drop is solved
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set vias {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    foreach strap $straps {
      if {[[$strap getTechLayer] getName] in [via_layers $box] && [$box xMin] < [$strap xMax] && [$box xMax] > [$strap xMin] \
          && [$box yMin] < [$strap yMax] && [$box yMax] > [$strap yMin]} {
        lappend vias $box
        break
      }
    }
  }
}
foreach box [concat $vias $straps] {
  odb::dbSBox_destroy $box
}
puts "case: removed [llength $straps] VDD straps on M8 and M9 and [llength $vias] vias on them"
write_db $::env(CASE_OUT)
