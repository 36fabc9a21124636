# Markeb-TXF timing ECO on the routed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocked.tcl]
load_clocked_stage 7_route
set block [ord::get_db_block]

# Time the routed wires
extract_corners 9_1_routed
report_stage 9_1_routed
report_corners 9_1_routed

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Route globally afresh
# The guides in the database are the detailed router's, which are no whole tree for every net,
# and the resizer stopped on one of them (RSZ-0074). A fresh global route gives every net a tree
# for the resizer's estimates of the nets it changes; unchanged nets keep their extracted wires.
remove_fillers
set_route_adjustments
global_route -congestion_iterations 50 -allow_congestion

# Repair slew and capacitance, setup, then hold
# Extracted wires left a few long nets over the slew limit that the estimate at global route
# did not show.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow(setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $flow(route_hold_margin)

# Find new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only what changed
# Every other cell is locked, so that the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets on a changed or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && $inst ni $changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets on changed or moved cells"
set congestion [file join $build reports 9_eco_congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
# The detailed router clears a few congested places, and its markers decide
puts "eco: [count_markers $congestion] congested places after global route"

# Route every signal net again from the new guides
# With the old wires left in place, the detailed router of this OpenROAD ran into 2.8 million
# markers in its first pass and crashed, so every signal wire is taken up. With nothing changed
# the routed wires stand as they are.
if {[dict size $touched]} {
  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "eco: took up the wires of $wires nets"
  set_thread_count $flow(route_threads)
  set drc [file join $build reports 9_eco_drc.rpt]
  file delete $drc
  detailed_route -output_drc $drc -verbose 1
  puts "eco: [count_markers $drc] violations after detailed route"
}

# Fill the rows again
filler_placement $flow(fill_cells)
connect_supplies
check_placement -verbose
save_stage 9_eco

# Time the result
extract_corners 9_eco
report_stage 9_eco
report_corners 9_eco
