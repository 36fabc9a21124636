# Static IR map at 1.25 times peak power

set supply 0.63
set limit_pct 3.0
set margin 1.25
set unit_activity 0.5
set other_activity 0.1
set sram_power {fakeram_256x128 1.8e-3 fakeram_256x64 1.1e-3}
set sram_count 12
set busy_units {u_aes_ring. u_aligner.}

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join $project_root flow settings.tcl]

# Stop with a FAIL line on any error, so that a check that cannot run never passes
proc fail {message} {
  puts "ir_map: FAIL ($message)"
  exit 1
}

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB names no database"
}
set database [file normalize $::env(CHECK_DB)]
if {![file readable $database]} {
  fail "cannot read $database"
}
set output [file normalize [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : [file join $project_root build checks]}]]
file mkdir $output

# Read the slow corner
# The limit is 3% of the slow corner's 0.63 V, and at a given power the lowest supply draws the
# most current, so the slow corner's Liberty and supply are used.
source $platform/liberty_suppressions.tcl
dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${date}.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
puts "ir_map: reading $database at the slow corner, $supply V, the supply of which the limit is a share"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Refuse a database without a grid or placement
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  if {$supply_net eq "NULL" || ![llength [$supply_net getSWires]]} {
    fail "$net has no power grid in $database"
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed, so the drop has no place to land"
}

# Propagate the clocks once a tree is built
# Before the tree a clock port drives thousands of pins, and their slew would swell the
# registers' internal power, so the clocks stay ideal.
set ::clock_tree_built 1
foreach clock {clk_core clk_reg} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] > 100} {
    set ::clock_tree_built 0
  }
}
puts "ir_map: clocks [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, since no tree is built"}]"

# Read the functional constraints and parasitics
read_sdc [file join $project_root constraints markeb_txf_func.sdc]
source $platform/setRC.tcl
# Give M8 and M9 the resistance that sign-off's IR analysis takes for them
# The extraction rules give 8.4e-3 and 8.9e-3, which the flow's timing uses, so the map is a
# little pessimistic on those two layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Find the logic of the busy units
# The flat netlist names only registers by unit, so the gates of the AES ring, the aligner and
# the GHASH multiplier inside it are found as the fan-in cones of their registers.
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set busy [dict create]
set pending {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach prefix $busy_units {
    if {[string first $prefix $name] == 0} {
      dict set busy $name 1
      lappend pending $register
    }
  }
}
set busy_registers [llength $pending]
if {!$busy_registers} {
  fail "no register of [join $busy_units {, }] found"
}
set seen_nets [dict create]
for {set next 0} {$next < [llength $pending]} {incr next} {
  foreach pin [get_pins -of_objects [lindex $pending $next] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen_nets [get_full_name $net]]} {
      continue
    }
    dict set seen_nets [get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $registers $name] || [dict exists $busy $name]} {
        continue
      }
      dict set busy $name 1
      lappend pending $cell
    }
  }
}
puts "ir_map: $busy_registers registers of [join $busy_units {, }] and [expr {[dict size $busy] - $busy_registers}] gates in their fan-in"

# Set the peak workload's activity
# Random data toggles a busy unit's nets with probability 0.5 a core cycle, and the rest of the
# logic is taken at 0.1. Every gate output gets its rate, so that OpenSTA does not add up densities
# through the XOR trees of AES and GHASH, and registers take theirs from their inputs. Clocks run
# at their full rate with every gate open.
set busy_pins {}
set other_pins {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    continue
  }
  set is_busy [dict exists $busy $name]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {$is_busy} {
      lappend busy_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
}
set core_clock [get_clocks clk_core]
set_power_activity -pins $busy_pins -activity $unit_activity -clock $core_clock
set_power_activity -pins $other_pins -activity $other_activity -clock $core_clock
set_power_activity -input -activity $other_activity -clock $core_clock
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && is_clock == 0"]
if {[llength $gate_enables]} {
  set_power_activity -pins $gate_enables -activity 0 -duty 1 -clock $core_clock
}
puts "ir_map: [llength $busy_pins] outputs toggle at $unit_activity a core cycle, [llength $other_pins] outputs and the inputs at $other_activity"
puts "ir_map: [llength $gate_enables] clock gate inputs held open"

# Report the timer's power by group, before the SRAMs take the plan's figures
report_power

# Add up logic and SRAM power
# The SRAMs take the plan's figures in place of their Liberty power.
set scene [sta::cmd_scene]
set logic 0.0
set srams 0.0
set found_srams 0
set instance_power [dict create]
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $sram_power $master]} {
      fail "macro $master has no peak power figure"
    }
    set target [dict get $sram_power $master]
    set srams [expr {$srams + $target}]
    incr found_srams
  } else {
    set target $power
    set logic [expr {$logic + $power}]
  }
  dict set instance_power $inst [list $power $target]
}
if {$found_srams != $sram_count} {
  fail "$found_srams SRAMs found, $sram_count expected"
}
set total [expr {$margin * ($logic + $srams)}]
puts [format "ir_map: logic %.2f mW, SRAMs %.2f mW, peak %.2f mW, times %.2f gives %.2f mW" \
  [expr {1e3 * $logic}] [expr {1e3 * $srams}] [expr {1e3 * ($logic + $srams)}] $margin [expr {1e3 * $total}]]

# Scale every instance to 1.25 times its peak power
# The analysis adds a user power to the timer's own, so each instance gets the difference.
foreach {inst powers} $instance_power {
  lassign $powers power target
  psm::set_inst_power $inst $scene [expr {$margin * $target - $power}]
}

# Write the bump sites of each rail
# Bumps stand at (25 + 50i, 25 + 50j) um from the die's lower-left corner, each a pad of
# 16 um on M9. Each rail's sites are read from its pins, and every site must hold exactly one
# pad, so that a grid drawn with a bump missing or moved fails here.
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set sites {}
for {set row 0} {$flow(bump_offset) + $row * $flow(bump_pitch) < $die_height} {incr row} {
  for {set column 0} {$flow(bump_offset) + $column * $flow(bump_pitch) < $die_width} {incr column} {
    dict set sites $row,$column ""
  }
}
foreach net {VDD VSS} {
  set sources($net) [file join $output ir_bumps_$net.txt]
  set file [open $sources($net) w]
  set count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {

      # Find the pad's extent on M9
      set pad {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        if {![llength $pad]} {
          set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $pad x0 y0 x1 y1
          set pad [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
      if {![llength $pad]} {
        fail "a $net pin has no shape on M9"
      }
      lassign $pad x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0 / $dbu - $die_x}]
      set y [expr {($y0 + $y1) / 2.0 / $dbu - $die_y}]

      # Match the pad to its site
      set column [expr {round(($x - $flow(bump_offset)) / $flow(bump_pitch))}]
      set row [expr {round(($y - $flow(bump_offset)) / $flow(bump_pitch))}]
      set site_x [expr {$flow(bump_offset) + $column * $flow(bump_pitch)}]
      set site_y [expr {$flow(bump_offset) + $row * $flow(bump_pitch)}]
      if {![dict exists $sites $row,$column] || abs($x - $site_x) > 0.01 || abs($y - $site_y) > 0.01} {
        fail [format "the %s pad at (%.3f, %.3f) um is on no bump site" $net $x $y]
      }
      if {[dict get $sites $row,$column] ne ""} {
        fail "the bump site at ($site_x, $site_y) um holds a [dict get $sites $row,$column] pad and a $net pad"
      }
      dict set sites $row,$column $net
      if {abs(($x1 - $x0) / double($dbu) - $flow(bump_size)) > 0.01 || abs(($y1 - $y0) / double($dbu) - $flow(bump_size)) > 0.01} {
        fail "the $net pad at ($site_x, $site_y) um is not $flow(bump_size) um square"
      }
      puts $file "[expr {$die_x + $site_x}],[expr {$die_y + $site_y}],$flow(bump_size),[expr {$net eq "VDD" ? $supply : 0.0}]"
      incr count
    }
  }
  close $file
  puts "ir_map: $net fed from $count bumps"
}
dict for {site net} $sites {
  if {$net eq ""} {
    lassign [split $site ,] row column
    fail "no pad at the bump site of row $row, column $column"
  }
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set figures {}
set failed 0
foreach net {VDD VSS} {
  puts "ir_map: solving $net"
  set voltages($net) [file join $output ir_map_$net.csv]
  sta::redirect_string_begin
  set status [catch {analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages($net)} message]
  set report [sta::redirect_string_end]
  if {$status} {
    puts $report
    set reason [lindex [regexp -all -inline {[^\n]*PSM-[0-9]+[^\n]*} $report] end]
    fail "analyze_power_grid on $net: [expr {$reason ne "" ? $reason : $message}]"
  }
  puts $report
  puts "ir_map: the report's total counts only the power added to the timer's own, so the full figure is the one above"
  if {![regexp {Worstcase IR drop: *([0-9.eE+-]+) V} $report -> drop]} {
    fail "no worst drop in the report for $net"
  }
  set drop_mv [expr {1e3 * $drop}]
  set drop_pct [expr {100 * $drop / $supply}]
  set worst($net) $drop
  puts [format "ir_map: %s worst drop %.2f mV, %.2f%% of %.2f V" $net $drop_mv $drop_pct $supply]
  lappend figures [format "%s %.2f mV %.2f%%" $net $drop_mv $drop_pct]
  if {$drop_pct > $limit_pct} {
    set failed 1
  }
}

# Read each instance's worst drop
# Drops are binned on a 2 um grid for the picture, each bin showing its worst instance.
set bin 2.0
set columns [expr {int(ceil($die_width / $bin))}]
set rows [expr {int(ceil($die_height / $bin))}]
foreach net {VDD VSS} {
  set file [open $voltages($net)]
  gets $file
  set points 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set key [expr {int(($y - $die_y) / $bin)}],[expr {int(($x - $die_x) / $bin)}]
    if {![info exists map($net,$key)] || $drop > $map($net,$key)} {
      set map($net,$key) $drop
    }
    if {![info exists worst_at($net)] || $drop > [lindex $worst_at($net) 0]} {
      set worst_at($net) [list $drop $instance $x $y]
    }
    incr points
  }
  close $file
  if {$points == 0} {
    fail "no instance voltages for $net in $voltages($net)"
  }
  lassign $worst_at($net) drop instance x y
  puts [format "ir_map: %s worst at (%.1f, %.1f) um from the die's lower-left corner, on %s, %.2f mV, %.2f mV under the limit" \
    $net [expr {$x - $die_x}] [expr {$y - $die_y}] $instance [expr {1e3 * $drop}] [expr {1e3 * ($limit_pct / 100 * $supply - $drop)}]]
}

# Colour a drop from blue at none to red at the limit
proc colour {drop limit} {
  set level [expr {min(1.0, max(0.0, $drop / $limit))}]
  set red [expr {int(255 * min(1.0, 2 * $level))}]
  set blue [expr {int(255 * min(1.0, 2 * (1 - $level)))}]
  set green [expr {int(255 * (1 - abs(2 * $level - 1)))}]
  return [binary format ccc $red $green $blue]
}

# Write a picture as a PNG
proc write_png {path width height pixels} {
  set file [open $path wb]
  puts -nonewline $file [binary format H* 89504e470d0a1a0a]
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] IDAT [zlib compress $pixels] IEND ""] {
    puts -nonewline $file [binary format I [string length $data]]
    puts -nonewline $file $type$data
    puts -nonewline $file [binary format I [zlib crc32 $type$data]]
  }
  close $file
}

# Draw each rail's map, 4 pixels a bin, north up
# Red stands for the limit, or for the worst drop where that is higher, on both pictures.
set scale 4
set limit_volts [expr {$limit_pct / 100 * $supply}]
set top [tcl::mathfunc::max $limit_volts $worst(VDD) $worst(VSS)]
set empty [binary format ccc -64 -64 -64]
foreach net {VDD VSS} {
  set pixels ""
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $columns} {incr column} {
      set key $row,$column
      set pixel [expr {[info exists map($net,$key)] ? [colour $map($net,$key) $top] : $empty}]
      append line [string repeat $pixel $scale]
    }
    append pixels [string repeat $line $scale]
  }
  set picture [file join $output ir_map_$net.png]
  write_png $picture [expr {$columns * $scale}] [expr {$rows * $scale}] $pixels
  puts "ir_map: wrote $picture (blue for no drop, red for [format %.1f [expr {1e3 * $top}]] mV)"
}
puts "ir_map: wrote $voltages(VDD) and $voltages(VSS)"

# Give the verdict
puts "ir_map: power is an estimate, from assumed activities and the plan's SRAM figures"
set figure [format "%s, limit %.1f%% of %.2f V (%.1f mV), at %.2f mW" [join $figures {, }] $limit_pct $supply [expr {1e3 * $limit_volts}] [expr {1e3 * $total}]]
if {$failed} {
  puts "ir_map: FAIL ($figure)"
  exit 1
}
puts "ir_map: PASS ($figure)"
