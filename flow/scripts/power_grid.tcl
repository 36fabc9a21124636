# Markeb-TXF power grid, built on the loaded block
#
# Supply comes from bumps at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD on
# even rows and VSS on odd rows, so each rail's bumps stand 50 um apart along a row and its rows
# 100 um apart. Each bump is a 16 um M9 pad joined to the M8 pair under it. The layers above M7
# carry power only, so M8 and M9 are made dense:
#   M8  horizontal straps every 5 um in alternating nets, except that the two under a bump
#       row are both in the row's net (the pad's pair); each at the layer's widest, 2 um less
#       a grid step.
#   M9  two wide straps in each gap between bump columns, VDD on the west side and VSS on the
#       east side, each joined on M9 to the pads of its net beside it. Every pad thus has a
#       strap of its net 1.2 um away, and each rail crosses the rows between its own bump rows
#       on M9, not on M7.
#   M7, M6, M5 tie M8 down to the M1 and M2 rails; M5 stays thin over the AES ring.
# M9 straps of the two nets stand 3.2 um apart: at 2 um pdngen dropped every VSS strap that
# followed a VDD strap, without a message.
# The comments give figures in um.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Bump rows and columns inside the die
set bump_rows [expr {int(($die_height - $flow(bump_offset)) / $flow(bump_pitch)) + 1}]
set bump_columns [expr {int(($die_width - $flow(bump_offset)) / $flow(bump_pitch)) + 1}]
proc bump_row_net {row} {
  return [expr {$row % 2 ? "VSS" : "VDD"}]
}

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The grid's pins are the bump pads drawn below, not its M9 straps.
define_pdn_grid -name core -voltage_domains CORE

# Rails of the cell rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5, M6 and M7 tie-downs
# M5 stays at 0.12 um, thin enough for the AES ring, which is congestion-bound, but each net
# has a strap every 5.4 um, since the SRAM channels are as dense as any logic: with a strap
# every 10.8 um over the ring, the channels between the southern SRAMs dropped over twice the
# limit at 1.25 times peak power. M6 every 5.4 um and M7 every 10 um take the current to M8.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 3.0

# M8 straps
# Ten a bump period, at 2.5 + 5k um either side of each row's centre. The net alternates
# outwards from the row's own pair, and meets the next row's pattern in step.
# pdngen's offset is the strap's centre from the core's edge.
set m8_width 1.92
set m8_step 5.0
set m8_count 0
for {set row 0} {$row < $bump_rows} {incr row} {
  set center [expr {$flow(bump_offset) + $row * $flow(bump_pitch)}]
  for {set k 0} {$k < 5} {incr k} {
    set net [expr {$k % 2 ? [bump_row_net [expr {$row + 1}]] : [bump_row_net $row]}]
    foreach side {-1 1} {
      set y [expr {$center + $side * ($m8_step / 2 + $k * $m8_step)}]
      if {$y - $m8_width / 2 < $core_y0 || $y + $m8_width / 2 > $core_y1} {
        continue
      }
      add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $die_height}] \
        -offset [expr {$y - $core_y0}] -number_of_straps 1 -nets $net
      incr m8_count
    }
  }
}
puts "pdn: $m8_count M8 straps"

# M9 straps
# In each gap between bump columns, from x + 8 to x + 42 um after the column at x: a clearance
# of 1.2 um to the pads, the VDD strap, 1.2 um, the VSS strap, 1.2 um. The gaps at the die's
# west and east edges hold the part of a pair that falls inside the core.
set m9_clearance 1.2
set m9_spacing 3.2
set pad_half [expr {$flow(bump_size) / 2}]
set gap [expr {$flow(bump_pitch) - 2 * $pad_half}]
set m9_width [expr {($gap - 2 * $m9_clearance - $m9_spacing) / 2}]
set m9_straps {}
for {set column -1} {$column < $bump_columns} {incr column} {
  set x [expr {$flow(bump_offset) + $column * $flow(bump_pitch)}]
  set vdd_x0 [expr {$x + $pad_half + $m9_clearance}]
  set vss_x0 [expr {$vdd_x0 + $m9_width + $m9_spacing}]
  foreach {net x0} [list VDD $vdd_x0 VSS $vss_x0] {
    set x1 [expr {$x0 + $m9_width}]
    set x0 [expr {max($x0, $core_x0 + 0.5)}]
    set x1 [expr {min($x1, $core_x0 + $core_width - 0.5)}]
    # pdngen wants the strap's offset plus its width inside the core
    set x1 [expr {min($x1, $x0 + ($core_x1 - 0.1 - $x0) / 1.5)}]
    # Widths and centres on the manufacturing grid
    set x0 [expr {ceil($x0 / 0.008) * 0.008}]
    set x1 [expr {floor($x1 / 0.008) * 0.008}]
    if {$x1 - $x0 < 2.0} {
      continue
    }
    add_pdn_stripe -grid core -layer M9 -width [expr {$x1 - $x0}] -pitch [expr {2 * $die_width}] \
      -offset [expr {($x0 + $x1) / 2 - $core_x0}] -number_of_straps 1 -nets $net
    lappend m9_straps [list $net $x0 $x1]
  }
}
puts "pdn: [llength $m9_straps] M9 straps of [format %.1f $m9_width] um"

# Connections
# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch than pdngen's default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs bring their supplies on M4 across their width, so M5 straps over each tie them in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Bump pads
# Each bump is a 16 um M9 square in its row's net, joined by a via array to the M8 pair under
# it and on M9 to the nearest strap of its net. The pads are each net's only pins, so sign-off
# feeds the grid over them alone.
set pad_half_dbu [expr {round($pad_half * $dbu)}]
set strap_half_dbu [expr {round($m8_width * $dbu / 2)}]

# The via array of a pad over one M8 strap
# Cuts of 40 nm at a 114 nm pitch, with the enclosures pdngen gives its own M8 to M9 vias.
set pad_via [$block findVia via8_9_bump_pad]
if {$pad_via eq "NULL"} {
  set cut 40
  set cut_spacing 74
  set enclosure 39
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer M8]
  $params setCutLayer [$tech findLayer V8]
  $params setTopLayer [$tech findLayer M9]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  $params setNumCutCols [expr {(2 * $pad_half_dbu - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  $params setNumCutRows [expr {(2 * $strap_half_dbu - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  $params setXBottomEnclosure 0
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure 20
  set pad_via [odb::dbVia_create $block via8_9_bump_pad]
  $pad_via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
  $pad_via setViaParams $params
}

# Draw the pads, their joints to the M9 straps, and their pins
set m9 [$tech findLayer M9]
set pair_offset [expr {round($m8_step / 2 * $dbu)}]
set pads 0
set joints 0
for {set row 0} {$row < $bump_rows} {incr row} {
  set net [$block findNet [bump_row_net $row]]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set y_um [expr {$flow(bump_offset) + $row * $flow(bump_pitch)}]
  set y [expr {round($y_um * $dbu)}]
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x_um [expr {$flow(bump_offset) + $column * $flow(bump_pitch)}]
    set x [expr {round($x_um * $dbu)}]
    odb::dbSBox_create $swire $m9 [expr {$x - $pad_half_dbu}] [expr {$y - $pad_half_dbu}] \
      [expr {$x + $pad_half_dbu}] [expr {$y + $pad_half_dbu}] STRIPE
    foreach side {-1 1} {
      odb::dbSBox_create $swire $pad_via $x [expr {$y + $side * $pair_offset}] STRIPE
    }

    # Join the pad to the strap of its net beside it: VDD east, VSS west
    foreach strap $m9_straps {
      lassign $strap strap_net x0 x1
      if {$strap_net ne [$net getName]} {
        continue
      }
      if {$strap_net eq "VDD" && abs($x0 - ($x_um + $pad_half + $m9_clearance)) < 0.01} {
        set joint [list [expr {$x + $pad_half_dbu}] [expr {round($x0 * $dbu)}]]
      } elseif {$strap_net eq "VSS" && abs($x1 - ($x_um - $pad_half - $m9_clearance)) < 0.01} {
        set joint [list [expr {round($x1 * $dbu)}] [expr {$x - $pad_half_dbu}]]
      } else {
        continue
      }
      lassign $joint joint_x0 joint_x1
      odb::dbSBox_create $swire $m9 $joint_x0 [expr {$y - $pad_half_dbu}] $joint_x1 \
        [expr {$y + $pad_half_dbu}] STRIPE
      incr joints
    }

    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr {$x - $pad_half_dbu}] [expr {$y - $pad_half_dbu}] \
      [expr {$x + $pad_half_dbu}] [expr {$y + $pad_half_dbu}]
    $pin setPlacementStatus FIRM
    incr pads
  }
}
puts "pdn: drew $pads bump pads and $joints joints to M9 straps"
if {$joints != $pads} {
  puts "pdn: [expr {$pads - $joints}] pads have no M9 strap of their net beside them"
}
