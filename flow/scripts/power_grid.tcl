# Markeb-TXF power grid, built on the loaded block
#
# Supply comes from bumps at (25 + 50i, 25 + 50j) um from the die's lower-left corner, in a
# checkerboard: VDD where i + j is even and VSS where it is odd. Every bump row thus holds both
# rails, and no place in the core lies more than about 50 um from a bump of either rail.
# M9 is at most 2 um wide in the deck, so every M9 shape is drawn as fingers of 2 um:
#   M8  horizontal straps every 4 um in alternating nets, each 1.92 um wide.
#   M9  two strap bundles in each gap between bump columns, VDD on the west side and VSS on
#       the east side, each of five fingers.
#   Pads  each bump is five fingers over a 16 um square, joined by via arrays to the M8 straps
#       of its net under it, and by 2 um bars on M9 to the nearest strap bundle of its net.
#   M7, M6, M5 tie M8 down to the M1 and M2 rails; M5 stays thin over the AES ring.
# M9 bundles of the two nets stand 3.2 um apart: at 2 um pdngen dropped every VSS strap that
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
proc bump_net {row column} {
  return [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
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
# Twelve a bump period, at 2 + 4k um either side of each row's centre, VDD just above the
# centre and the nets alternating from there. Rows meet in step, 6 um apart.
# pdngen's offset is the strap's centre from the core's edge.
set m8_width 1.92
set m8_step 4.0
set m8_half_count [expr {int($flow(bump_pitch) / 2 / $m8_step)}]
proc m8_net {offset} {
  global m8_step m8_half_count
  return [expr {(int(floor($offset / $m8_step)) + $m8_half_count) % 2 ? "VSS" : "VDD"}]
}
set m8_count 0
for {set row 0} {$row < $bump_rows} {incr row} {
  set center [expr {$flow(bump_offset) + $row * $flow(bump_pitch)}]
  for {set k 0} {$k < $m8_half_count} {incr k} {
    foreach side {-1 1} {
      set offset [expr {$side * ($m8_step / 2 + $k * $m8_step)}]
      set y [expr {$center + $offset}]
      set net [m8_net $offset]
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
# of 1.2 um to the pads, the VDD bundle, 3.2 um, the VSS bundle, 1.2 um. The gaps at the die's
# west and east edges hold the part of a pair that falls inside the core.
set m9_clearance 1.2
set m9_spacing 3.2
set m9_finger 2.0
set m9_finger_gap 1.04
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
    # Fill the bundle with fingers of 2 um, the deck's widest M9
    set count [expr {int(($x1 - $x0 + $m9_finger_gap) / ($m9_finger + $m9_finger_gap))}]
    if {$count < 1} {
      continue
    }
    set pitch [expr {$count > 1 ? floor(($x1 - $x0 - $m9_finger) / ($count - 1) / 0.008) * 0.008 : 2 * $die_width}]
    add_pdn_stripe -grid core -layer M9 -width $m9_finger -pitch $pitch \
      -spacing [expr {$count > 1 ? $pitch - $m9_finger : $m9_finger_gap}] -offset [expr {$x0 + $m9_finger / 2 - $core_x0}] -number_of_straps $count -nets $net
    lappend m9_straps [list $net $x0 $x1 $count]
  }
}
puts "pdn: [llength $m9_straps] M9 bundles of [format %.1f $m9_width] um"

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
# The core grid stops at the grid's halo. With the placement halo of 1 um there too, the first
# row above or below an SRAM kept its outer rail without a via to M5 over the SRAM's whole
# width, and that rail was the worst place of the IR map. A halo of 0.5 um on those sides brings
# the core straps over it. The sides keep 1 um, since one of them carries the SRAM's pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Bump pads
# Each pad is five fingers of 2 um over a 16 um square, since M9 may be at most 2 um wide. Each
# finger has a via array to every M8 strap of the pad's net under it, and four 2 um bars join
# the pad on M9 to the nearest bundle of its net. The pads are each net's only pins, so
# sign-off feeds the grid over them alone.
set pad_half_dbu [expr {round($pad_half * $dbu)}]
set finger_count 5
set finger_dbu [expr {round($m9_finger * $dbu)}]
set finger_pitch [expr {(2 * $pad_half_dbu - $finger_dbu) / ($finger_count - 1)}]
set bar_offsets {-7.0 -3.0 1.0 5.0}

# Make the via array of a finger over one M8 strap
# Cuts of 40 nm at a 114 nm pitch, with the enclosures pdngen gives its own M8 to M9 vias.
set strap_half_dbu [expr {round($m8_width * $dbu / 2)}]
set pad_via [$block findVia via8_9_bump_finger]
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
  $params setNumCutCols [expr {($finger_dbu - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  $params setNumCutRows [expr {(2 * $strap_half_dbu - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  $params setXBottomEnclosure 0
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure 20
  set pad_via [odb::dbVia_create $block via8_9_bump_finger]
  $pad_via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
  $pad_via setViaParams $params
}

# Draw the pads, their bars and their pins
set m9 [$tech findLayer M9]
set pads 0
for {set row 0} {$row < $bump_rows} {incr row} {
  set y_um [expr {$flow(bump_offset) + $row * $flow(bump_pitch)}]
  set y [expr {round($y_um * $dbu)}]
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x_um [expr {$flow(bump_offset) + $column * $flow(bump_pitch)}]
    set x [expr {round($x_um * $dbu)}]
    set net_name [bump_net $row $column]
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }

    # Find the M8 straps of the pad's net under it
    set via_offsets {}
    for {set offset [expr {$m8_step / 2 - $m8_half_count * $m8_step}]} {$offset < $pad_half} {set offset [expr {$offset + $m8_step}]} {
      if {abs($offset) + $m8_width / 2 < $pad_half && [m8_net $offset] eq $net_name} {
        lappend via_offsets [expr {round($offset * $dbu)}]
      }
    }
    if {![llength $via_offsets]} {
      error "pdn: no $net_name strap on M8 under the bump at ($x_um, $y_um)"
    }

    # Draw the fingers
    set pin [odb::dbBPin_create $bterm]
    for {set finger 0} {$finger < $finger_count} {incr finger} {
      set finger_x0 [expr {$x - $pad_half_dbu + $finger * $finger_pitch}]
      set finger_x1 [expr {$finger_x0 + $finger_dbu}]
      odb::dbSBox_create $swire $m9 $finger_x0 [expr {$y - $pad_half_dbu}] $finger_x1 \
        [expr {$y + $pad_half_dbu}] STRIPE
      foreach offset $via_offsets {
        odb::dbSBox_create $swire $pad_via [expr {($finger_x0 + $finger_x1) / 2}] [expr {$y + $offset}] STRIPE
      }
      odb::dbBox_create $pin $m9 $finger_x0 [expr {$y - $pad_half_dbu}] $finger_x1 [expr {$y + $pad_half_dbu}]
    }
    $pin setPlacementStatus FIRM

    # Bar the pad to the nearest finger of its bundle: VDD east, VSS west
    set bridge {}
    foreach strap $m9_straps {
      lassign $strap strap_net x0 x1
      if {$strap_net ne $net_name} {
        continue
      }
      if {$net_name eq "VDD" && abs($x0 - ($x_um + $pad_half + $m9_clearance)) < 0.02} {
        set bridge [list [expr {$x + $pad_half_dbu - $finger_dbu}] [expr {round($x0 * $dbu) + $finger_dbu}]]
      } elseif {$net_name eq "VSS" && abs($x1 - ($x_um - $pad_half - $m9_clearance)) < 0.02} {
        set bridge [list [expr {round($x1 * $dbu) - $finger_dbu}] [expr {$x - $pad_half_dbu + $finger_dbu}]]
      }
    }
    if {![llength $bridge]} {
      error "pdn: no $net_name bundle on M9 beside the bump at ($x_um, $y_um)"
    }
    foreach offset $bar_offsets {
      set bar_y0 [expr {$y + round($offset * $dbu)}]
      odb::dbSBox_create $swire $m9 [lindex $bridge 0] $bar_y0 [lindex $bridge 1] [expr {$bar_y0 + $finger_dbu}] STRIPE
    }
    incr pads
  }
}
puts "pdn: drew $pads bump pads of $finger_count fingers"
