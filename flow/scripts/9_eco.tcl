# Markeb-TXF timing ECO on the routed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocked.tcl]
load_clocked_stage 7_route
set block [ord::get_db_block]

# Summarize what is left to repair
proc eco_status {} {
  set status [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco: setup %.1f ps (%.1f), hold %.1f ps (%.1f), %d slew and %d capacitance violations" \
    {*}[dict values $status]]
  return $status
}

# Time the routed wires of a database from a session of its own
# Extraction rewrites every wire of the session's database, in an encoding that the detailed
# router reads back as zero-length segments: an ECO that kept the old wires ran into 2.8 million
# markers and crashed. So this session never extracts before it routes.
proc time_routed {name database} {
  global build project_root
  set spef [file join $build 9_routed.spef]
  set ::env(FLOW_EXTRACT_DB) $database
  set ::env(FLOW_EXTRACT_SPEF) $spef
  exec openroad -no_init -exit [file join $project_root flow scripts extract.tcl] > [file join $build logs ${name}_extract.log] 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage $name
  report_corners $name
}

# Note each cell's master and each net's pins
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# List a net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Route the nets that lost their wires, again where pins have no access
# The detailed router stops with DRT-1231 on a pin whose old wire blocks every access point.
# The nets on such pins lose their wires too, and the router runs again.
proc route_changed {name} {
  global block build
  set log [file join $build reports ${name}_route.log]
  set drc [file join $build reports ${name}_drc.rpt]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $drc
    set failed [catch {tee -file $log [list detailed_route -output_drc $drc -save_guide_updates -verbose 1]} message]
    if {!$failed} {
      set markers [count_markers $drc]
      puts "eco: $markers violations after detailed route"
      return $markers
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: no access to $pin, taking up the wires of [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: detailed route failed $attempt times"
}

# List the nets whose slew is over the limit less a margin
# The query runs on the extracted wires, with the limit lowered by the margin while it runs.
proc slow_nets {round margin} {
  global build
  set report [file join $build reports 9_${round}_slew.rpt]
  report_check_types -max_slew -verbose > $report
  set file [open $report]
  set found [regexp -line {^max slew\s+([0-9.]+)$} [read $file] -> limit]
  close $file
  if {!$found} {
    error "eco: no slew limit in $report"
  }
  set_max_transition [expr {$limit * (100 - $margin) / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [sta::find_pin $name]]]
    if {$net_name ni $nets} {
      lappend nets $net_name
    }
  }
  puts "eco: [llength $nets] nets over $limit ps less $margin%"
  return $nets
}

# Buffer the slow nets of weak drivers that the resizer left as they were
# The resizer has no wire estimate in this session, since the wires come from a SPEF, so it
# can time a buffered net as if it had no wire. In run F3 it found 7 slew misses and buffered
# none, and one scan flop kept 382 ps on a 25 fF net against 320. Such a net gets a buffer
# beside its driver. Nets driven by a buffer or an inverter are left out: a buffer beside them
# made the slew of the scan enable's tree worse, which the resizer had repaired in run F3.
proc buffer_weak_drivers {round nets cells pins} {
  global flow
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net_name $nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict get $cells [$driver getName]] ne [[$driver getMaster] getName]} {
      continue
    }
    if {[string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $flow(slew_buffer) -net [sta::find_net $net_name] -buffer_name eco_slew_${round}_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco: buffered $net_name beside [$driver getName]"
    incr count
  }
  puts "eco: $count nets of weak drivers buffered for slew"
}

# Keep the clock tree as it is routed
# The global router takes up the wires of every net on a resized cell. So the resizer leaves
# clock nets alone and gets no other flop or latch to swap in, and every clock wire stays as
# the route stage left it.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set_dont_use {DFF* SDF* DHL* DLL* ICG*}
puts "eco: [llength $clock_nets] clock nets kept as they are"

# Setup margin for the ECO
# Cells and nets that the resizer adds have no wires until they are routed, so their delay
# is short in the repair.
set setup_margin $flow(setup_margin)
if {[info exists flow(eco_setup_margin)]} {
  set setup_margin $flow(eco_setup_margin)
}
# Slew and capacitance margin of the repair, in percent of each limit
set slew_margin 20
# Stop after two rounds, since the detailed router passes over the whole block in each
set rounds 2
set congestion [file join $build reports 9_eco_congestion.rpt]
remove_fillers
set_route_adjustments

set routed [file join $build 7_route.odb]
for {set round 1} {1} {incr round} {
  # Time the routed wires
  time_routed 9_${round}_routed $routed
  set status [eco_status]
  if {[dict get $status setup_wns] >= 0 && [dict get $status hold_wns] >= 0
      && [dict get $status slew] == 0 && [dict get $status capacitance] == 0} {
    puts "eco: nothing left to repair after [expr {$round - 1}] rounds"
    break
  }
  if {$round > $rounds} {
    puts "eco: stopped after $rounds rounds"
    break
  }
  # Stop when a round repaired nothing, since the next would repeat it
  if {$round > 1 && [dict get $status setup_tns] <= [dict get $last setup_tns] + 0.1
      && [dict get $status hold_tns] <= [dict get $last hold_tns] + 0.1
      && [dict get $status slew] + [dict get $status capacitance] >= [dict get $last slew] + [dict get $last capacitance]} {
    puts "eco: round [expr {$round - 1}] gained nothing, stopped"
    break
  }
  set last $status
  lassign [eco_snapshot] cells pins

  # Repair slew and capacitance, setup, then hold
  # The resizer judges slew on its own estimate of the new route, which left one long net of F2
  # at 395 ps on extracted wires against 320, so slew and capacitance get a margin.
  # Setup is repaired by sizing, threshold swaps and buffering. A clone takes a new net that has
  # no wires while it is repaired, so one driving 23 loads came out 15 ps slower than estimated,
  # and buffer removal crashed the resizer in a second round. Without buffering, the first round
  # of run F3 left -33.1 ps on a 103-load enable that only a buffer tree could speed up.
  global_route -start_incremental
  set slow [slow_nets $round $slew_margin]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  buffer_weak_drivers $round $slow $cells $pins
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  # The hold margin covers the first route only. Later rounds repair only what misses, so that
  # endpoints a few ps inside the margin do not cost another pass of the detailed router.
  repair_timing -hold -hold_margin [expr {$round == 1 ? $flow(route_hold_margin) : 0}]

  # Legalize only new and resized cells
  # Every other cell is locked, so that the routed wires around it stay valid.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: round $round, [llength $changed] new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take up the wires of nets whose pins changed or moved
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  set clocks 0
  foreach net $touched {
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route again, $clocks of them clock nets"

  # Route them globally, then in detail
  # Every other net keeps its wires and the guides that the detailed router saved.
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  puts "eco: [count_markers $congestion] congested places after global route"
  if {![llength $touched]} {
    puts "eco: round $round changed nothing, stopped"
    break
  }
  set_thread_count $flow(route_threads)
  route_changed 9_${round}
  set_thread_count $::env(NUM_CORES)
  set routed [file join $build 9_routed.odb]
  write_db $routed
}

# Free the clock nets again
foreach net $clock_nets {
  $net setDoNotTouch 0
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
report_tree 9_eco_clock
