# Markeb-TXF clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocked.tcl]
load_stage 5_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
set wire_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]

# Input capacitance of a buffer in fF
proc input_capacitance {master} {
  set pin [lindex [get_lib_pins */$master/A] 0]
  return [expr {[get_property $pin capacitance]}]
}

# Pick the smallest clock buffer that drives a wire and its loads
# A buffer of drive N takes at most N fF of wire and pins.
proc size_buffer {wire_um load_ff} {
  global flow wire_capacitance
  set total [expr {$wire_um * $wire_capacitance + $load_ff}]
  foreach master $flow(clock_buffers) {
    regexp {^BUFx([0-9]+)} $master -> drive
    if {$drive >= $total} {
      return $master
    }
  }
  return [lindex $flow(clock_buffers) end]
}

# Place a clock buffer between two nets
proc add_clock_buffer {name master x y input output} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  puts [format "cts: %s %s at %.1f %.1f um" $name $master $x $y]
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Find the core clock's sinks
set port_net [[$block findBTerm clk_core] getNet]
set srams {}
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "cts: clk_core has [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs"

# Take the SRAMs off the clock
# They join the register tree after it is built, so that they are clocked with their registers
# and not on a macro tree of their own.
foreach iterm $srams {
  $iterm disconnect
}

# Trunk from the pin to the core centre
# Stages follow the trunk length, with one buffer just inside the pin and one every
# trunk_segment um after it. The last one is the root at the centre.
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_top [expr {$core_y1 - 1.0}]
set trunk_length [expr {$trunk_top - $center_y}]
set trunk_stages [expr {int(ceil($trunk_length / $flow(trunk_segment)))}]
set segment [expr {$trunk_length / $trunk_stages}]
puts [format "cts: trunk %.1f um in %d segments of %.1f um" $trunk_length $trunk_stages $segment]

# Size the root, side and quadrant buffers
# A quadrant tap drives only the first buffer that the tree builder puts beside it.
set side_offset [expr {($core_x1 - $core_x0) / 4}]
set quadrant_offset [expr {($core_y1 - $core_y0) / 4}]
set leaf_capacitance [input_capacitance $flow(clock_leaf_buffer)]
set quadrant_master [size_buffer 2.0 $leaf_capacitance]
set side_master [size_buffer [expr {2 * $quadrant_offset}] [expr {2 * [input_capacitance $quadrant_master] + $leaf_capacitance}]]
set root_master [size_buffer [expr {2 * $side_offset}] [expr {2 * [input_capacitance $side_master]}]]

# Size the trunk buffers from the root upwards
set next_master $root_master
set stages {}
for {set stage $trunk_stages} {$stage >= 0} {incr stage -1} {
  set master [expr {$stage == $trunk_stages ? $root_master : [size_buffer $segment [input_capacitance $next_master]]}]
  set y [expr {$trunk_top - $stage * $segment}]
  set stages [linsert $stages 0 [list $master $y]]
  set next_master $master
}

# Place them from the pin down
set input $port_net
set index 0
foreach stage $stages {
  lassign $stage master y
  set name [expr {$index == $trunk_stages ? "clock_root" : "clock_trunk_$index"}]
  set output [add_clock_net ${name}_out]
  add_clock_buffer $name $master $pin_x $y $input $output
  set input $output
  incr index
}
set root_net $input
puts "cts: trunk of [expr {$trunk_stages + 1}] buffers, root included"

# Side buffers, west and east of the root
foreach side {west east} sign {-1 1} {
  set side_net($side) [add_clock_net clock_side_${side}_out]
  add_clock_buffer clock_side_$side $side_master [expr {$center_x + $sign * $side_offset}] $center_y \
    $root_net $side_net($side)
}

# Quadrant taps
foreach quadrant {south_west north_west south_east north_east} {
  lassign [split $quadrant _] vertical side
  set x [expr {$center_x + ($side eq "west" ? -1 : 1) * $side_offset}]
  set y [expr {$center_y + ($vertical eq "south" ? -1 : 1) * $quadrant_offset}]
  set tap_net($quadrant) [add_clock_net clock_quadrant_${quadrant}_out]
  add_clock_buffer clock_quadrant_$quadrant $quadrant_master $x $y $side_net($side) $tap_net($quadrant)
}

# Move each register to its quadrant's tap
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  set quadrant [expr {$y < $center_y * $dbu ? "south" : "north"}]_[expr {$x < $center_x * $dbu ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $tap_net($quadrant)
  dict incr quadrant_count $quadrant
}
dict for {quadrant count} $quadrant_count {
  puts "cts: quadrant $quadrant has $count registers"
}

# Hang the clock gates on a branch of their own
# The gates stand beside the AES ring and GHASH, where their registers are. Their branch leaves
# the side buffer nearest them and has gate_stages buffers, so that a gate and the small tree
# under it take the place of the levels that the tree builder puts under a quadrant tap.
set tap_nets [dict values [array get tap_net]]
set gated_nets {}
if {[llength $gates]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set gate_x [expr {$sum_x / [llength $gates] / $dbu}]
  set gate_y [expr {$sum_y / [llength $gates] / $dbu}]
  set gate_side [expr {$gate_x < $center_x ? "west" : "east"}]
  set side_x [expr {$center_x + ($gate_side eq "west" ? -1 : 1) * $side_offset}]
  set input $side_net($gate_side)
  for {set stage 1} {$stage <= $flow(gate_stages)} {incr stage} {
    set x [expr {$side_x + ($gate_x - $side_x) * $stage / $flow(gate_stages)}]
    set y [expr {$center_y + ($gate_y - $center_y) * $stage / $flow(gate_stages)}]
    set output [add_clock_net clock_gate_branch_${stage}_out]
    add_clock_buffer clock_gate_branch_$stage $flow(clock_leaf_buffer) $x $y $input $output
    set branch_net($stage) $output
    set input $output
  }
  # Hang a gate with many registers one stage higher
  # Its registers spread further and take more levels of tree under the gate.
  foreach iterm $gates {
    set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
    set registers [expr {[llength [$gated_net getITerms]] - 1}]
    $iterm disconnect
    if {$registers > $flow(gate_early_registers) && $flow(gate_stages) > 1} {
      $iterm connect $branch_net([expr {$flow(gate_stages) - 1}])
      puts "cts: [[$iterm getInst] getName] with $registers registers hangs on stage [expr {$flow(gate_stages) - 1}]"
    } else {
      $iterm connect $input
    }
    lappend gated_nets $gated_net
  }
}

# Build the branches under the taps, the gated branches and the register clock
set register_clock_net [[$block findBTerm clk_reg] getNet]
set clock_nets {}
foreach net [concat $tap_nets $gated_nets [list $register_clock_net]] {
  lappend clock_nets [$net getName]
}
# Pass the names as one plain string, since a Tcl list braces the escaped ones
clock_tree_synthesis -clk_nets [join $clock_nets " "] -buf_list $flow(clock_buffers) \
  -root_buf $flow(clock_leaf_buffer) -sink_clustering_enable -apply_ndr none

# Move far-reaching leaf buffers to their sinks
# The tree builder puts a gated tree's buffers at its branch points, and those that fall on an
# SRAM are legalized to its edge. The registers that take an SRAM's read data stand in the
# channel beside it, up to 80 um from such a buffer, and had 140 ps of clock slew at the slow
# corner. A leaf buffer whose sinks reach further than leaf_reach um moves to their centre.
proc drives_clock {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set leaf 1
  set far 0
  set sum_x 0
  set sum_y 0
  foreach inst $sinks {
    if {[[$inst getMaster] isBlock] || [drives_clock $inst]} {
      set leaf 0
      break
    }
    lassign [$inst getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {!$leaf || $far <= $flow(leaf_reach) * $dbu} {
    continue
  }
  $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  puts [format "cts: moved %s, whose sinks reached %.1f um" [$driver getName] [expr {double($far) / $dbu}]]
  incr moved
}
puts "cts: moved $moved leaf buffers to their sinks"

# Find the tree that a clock buffer belongs to
# A tree is named by the first driver above it that the tree builder did not add.
proc clock_tree_root {inst} {
  while {[string match clkbuf_* [$inst getName]]} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst $driver
  }
  return [$inst getName]
}

# List the leaf buffers of each tree with the registers under them
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isBlock] || [drives_clock $inst]} {
        set leaf 0
      } else {
        lappend sinks $iterm
      }
    }
    if {$leaf && $driver ne "" && [string match clkbuf_* [$driver getName]]} {
      dict lappend leaves [clock_tree_root $driver] [list $driver $net $sinks]
    }
  }
  return $leaves
}

# Hang far registers on the nearest leaf of their own tree
# A leaf buffer that moved to its sinks' centre can still have a straggler beyond leaf_reach.
# In run F3 one hold_hash register stood 36 um from its leaf and had 74 ps of clock slew at TT
# against 60. It moves to the nearest leaf buffer of the same tree, which has the same depth.
set rehung 0
dict for {root leaves} [clock_leaves] {
  foreach leaf $leaves {
    lassign $leaf driver net sinks
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm $sinks {
      if {![string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$reach <= $flow(leaf_reach) * $dbu} {
        continue
      }
      set best $net
      set best_reach $reach
      foreach other $leaves {
        lassign $other other_driver other_net
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_reach} {
          set best $other_net
          set best_reach $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        puts [format "cts: %s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
          [$net getName] [$best getName] [expr {double($best_reach) / $dbu}]]
        incr rehung
      }
    }
  }
}
puts "cts: $rehung registers hung on a nearer leaf"

# Move branch buffers to the centre of their leaves
# The tree builder places a branch buffer at its branch point, which can lie far to one side of
# the leaf buffers that it drives. In run F3 one drove 14 leaves over 30 to 60 um of wire, and
# the descriptor queue registers under them came 50 ps after the port registers' mean at SS,
# against a limit of 47. Such a buffer moves to the centre of its leaves, so that one wire
# reaches them and the many short ones stay short.
set leaf_drivers {}
dict for {root leaves} [clock_leaves] {
  foreach leaf $leaves {
    lappend leaf_drivers [lindex $leaf 0]
  }
}
set branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set all_leaves 1
  foreach inst $loads {
    if {$inst ni $leaf_drivers} {
      set all_leaves 0
      break
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {!$all_leaves} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$driver getLocation] x y
  set offset [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$offset <= $flow(leaf_reach) * $dbu} {
    continue
  }
  $driver setLocation $centre_x $centre_y
  puts [format "cts: moved %s by %.1f um to the centre of its %d leaves" [$driver getName] \
    [expr {double($offset) / $dbu}] [llength $loads]]
  incr branches
}
puts "cts: moved $branches branch buffers"

# Hang each SRAM on the nearest leaf of the register tree
# A leaf net is one under a quadrant tap whose loads include a flop. Gated branches are left
# out, since the SRAM clocks are never gated.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clock_quadrant_* [$net getName]]} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops} {
    lappend leaves [list $net $driver]
  }
}
foreach iterm $srams {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Route clock wires at double spacing
# The kit's width tables allow 0.024 or at least 0.12 um on M5 and 0.032 or at least 0.16 um on
# M6, and both layers take only rectangles. Double width broke both: the first router pass left
# 4,824 Rect Only markers on M5, and the next pass more. The wires keep the default width.
set tech [$db getTech]
set widths {}
set spacings {}
foreach name $flow(clock_ndr_layers) {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
assign_ndr -ndr clock_double -all_clocks

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
read_constraints 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_tree 6_1_clock
report_stage 6_1_tree
report_corners 6_1_tree

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $flow(cts_setup_margin) -skip_pin_swap
report_stage 6_2_setup
repair_timing -hold -hold_margin $flow(cts_hold_margin)
report_stage 6_3_hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_tree 6_cts_clock
report_stage 6_cts
report_corners 6_cts
report_checks -path_delay max -group_path_count 5 -format end > [file join $build reports 6_cts_setup.txt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $build reports 6_cts_hold.txt]
report_checks -path_delay max -digits 1 > [file join $build reports 6_cts_worst.txt]
save_stage 6_cts
