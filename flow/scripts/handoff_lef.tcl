# Markeb-TXF abstract

source [file join [file dirname [info script]] load.tcl]
set handoff $::env(HANDOFF_DIR)
read_db [file join $build 6_final.odb]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect_line {x0 y0 x1 y1} {
  global die_x0 die_y0
  return "RECT [um [expr {$x0 - $die_x0}]] [um [expr {$y0 - $die_y0}]] [um [expr {$x1 - $die_x0}]] [um [expr {$y1 - $die_y0}]] ;"
}

# Collect pin shapes by port
set signal_ports {}
set supply_ports {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_boxes $layer $rect
    }
  }
  set entry [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports $entry
  } else {
    lappend signal_ports $entry
  }
}
set signal_ports [lsort -dictionary -index 0 $signal_ports]
set supply_ports [lsort -dictionary -index 0 $supply_ports]
if {![dict exists $pin_boxes M9]} {
  error "handoff: the database has no bump pads on M9"
}

# Cover a layer with rectangles, leaving out the given boxes
# The die is cut into slabs along one axis at every box edge, and neighbouring slabs with the
# same free intervals are merged. Both axes are tried and the shorter list is kept.
proc free_intervals {lo hi taken} {
  set free {}
  set start $lo
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval a b
    if {$a > $start} {
      lappend free [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $hi} {
    lappend free [list $start $hi]
  }
  return $free
}

proc cover_along {axis boxes} {
  global die_x0 die_y0 die_x1 die_y1
  if {$axis eq "x"} {
    set along {0 2}
    set across {1 3}
    set bounds [list $die_x0 $die_x1 $die_y0 $die_y1]
  } else {
    set along {1 3}
    set across {0 2}
    set bounds [list $die_y0 $die_y1 $die_x0 $die_x1]
  }
  lassign $bounds lo hi cross_lo cross_hi
  set cuts [list $lo $hi]
  foreach box $boxes {
    lappend cuts [lindex $box [lindex $along 0]] [lindex $box [lindex $along 1]]
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set a [lindex $cuts $i]
    set b [lindex $cuts [expr {$i + 1}]]
    set taken {}
    foreach box $boxes {
      if {[lindex $box [lindex $along 0]] < $b && [lindex $box [lindex $along 1]] > $a} {
        lappend taken [list [lindex $box [lindex $across 0]] [lindex $box [lindex $across 1]]]
      }
    }
    set free [free_intervals $cross_lo $cross_hi $taken]
    if {[llength $slabs] && [lindex $slabs end 2] eq $free && [lindex $slabs end 1] == $a} {
      lset slabs end 1 $b
    } else {
      lappend slabs [list $a $b $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab a b free
    foreach interval $free {
      lassign $interval c d
      if {$axis eq "x"} {
        lappend rects [list $a $c $b $d]
      } else {
        lappend rects [list $c $a $d $b]
      }
    }
  }
  return $rects
}

proc cover {boxes} {
  set by_x [cover_along x $boxes]
  set by_y [cover_along y $boxes]
  return [expr {[llength $by_x] <= [llength $by_y] ? $by_x : $by_y}]
}

# Keep a clearance of one spacing around each pin on the routing layers
proc keepouts {layer_name} {
  global tech pin_boxes die_x0 die_y0 die_x1 die_y1
  set space [[$tech findLayer $layer_name] getSpacing]
  set boxes {}
  if {![dict exists $pin_boxes $layer_name]} {
    return $boxes
  }
  foreach rect [dict get $pin_boxes $layer_name] {
    lassign $rect x0 y0 x1 y1
    lappend boxes [list [expr {max($die_x0, $x0 - $space)}] [expr {max($die_y0, $y0 - $space)}] \
      [expr {min($die_x1, $x1 + $space)}] [expr {min($die_y1, $y1 + $space)}]]
  }
  return $boxes
}

# Gather the supply metal on M9
# The bump pads are pins, and every other supply shape on M9 is an obstruction.
set top_supply {}
foreach port $supply_ports {
  foreach swire [[$block findNet [lindex $port 0]] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$rect ni [dict get $pin_boxes M9]} {
        lappend top_supply $rect
      }
    }
  }
}
set top_supply [lsort -unique $top_supply]

# Write the abstract
set path [file join $handoff markeb_txf.lef]
set lef [open $path w]
puts $lef "# Written by flow/scripts/handoff_lef.tcl from the final database"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO markeb_txf"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN markeb_txf 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"

# Signal pins
foreach port $signal_ports {
  lassign $port name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach shape [lsort -dictionary $shapes] {
    lassign $shape layer rect
    puts $lef "    PORT\n      LAYER $layer ;\n        [rect_line {*}$rect]\n    END"
  }
  puts $lef "  END $name"
}

# Supply pins, a port for each bump pad
set pads 0
foreach port $supply_ports {
  lassign $port name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  foreach shape [lsort -dictionary $shapes] {
    lassign $shape layer rect
    puts $lef "    PORT\n      LAYER $layer ;\n        [rect_line {*}$rect]\n    END"
    incr pads
  }
  puts $lef "  END $name"
}

# Obstructions
# M1 to M7 are covered over the whole die but for the clearance around the signal pins. M8
# carries only the supply grid and is covered whole. M9 is covered where its straps run.
puts $lef "  OBS"
set obstructions 0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  puts $lef "    LAYER $layer_name ;"
  foreach rect [cover [keepouts $layer_name]] {
    puts $lef "      [rect_line {*}$rect]"
    incr obstructions
  }
}
puts $lef "    LAYER M9 ;"
foreach rect $top_supply {
  puts $lef "      [rect_line {*}$rect]"
  incr obstructions
}
puts $lef "  END"
puts $lef "END markeb_txf\n\nEND LIBRARY"
close $lef
puts "handoff: wrote $path with [llength $signal_ports] signal pins, $pads supply pads and $obstructions obstructions"
