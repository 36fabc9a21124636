# Markeb-TXF stages after the clock tree

source [file join $project_root flow settings_route.tcl]

# Read a stage built after the clock tree
# Port budgets then count from the tree's mean arrival, and clocks are propagated.
proc load_clocked_stage {name {corners {slow fast}}} {
  load_stage $name $corners
  read_constraints 1
  set_propagated_clock [all_clocks]
  # Estimate clock wires on M5 again, since the constraints reset them to the platform's
  set_wire_rc -clock -layer M5
}

# Print setup and hold slack at each corner
proc report_corners {name} {
  global build
  set report [open [file join $build reports $name.txt] a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {kind check} {setup max hold min} {
      set line [format "%s_%s_wns_ps %.1f" $kind $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]]
      puts "flow: $line"
      puts $report $line
    }
  }
  close $report
}

# Report insertion and skew of both clocks at each corner
proc report_tree {name} {
  global build
  set report [file join $build reports $name.txt]
  file delete $report
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_skew -hold -scenes $corner >> $report
  }
  set file [open $report]
  puts [read $file]
  close $file
}

# Reserve part of each layer for pin access and vias
# The adjustments follow the first global route's congestion map. Every stage that routes
# globally sets them, since a session does not keep them in the database.
proc set_route_adjustments {} {
  global flow
  foreach {layer adjustment} $flow(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_macro_extension 2
}

# Count the markers on a layer in a router report
# Global route also lists places that overflow only in its two-dimensional pass, on layer "-",
# which the layer assignment then clears.
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {on Layer [A-Z]+[0-9]} [read $file]]
  close $file
  return $count
}

# Extract the routed wires and time each corner on them
# Extracted parasitics annotated in the session reach only one of the two corners, which left
# setup 150 ps better and hold 30 ps worse at SS than the same wires read back from a SPEF. So
# the wires go out to a SPEF and come back for each corner. The kit has one set of extraction
# rules, so both corners read the same file.
proc extract_corners {name} {
  global build platform
  if {![info exists ::rcx_corner]} {
    define_process_corner -ext_model_index 0 rcx
    set ::rcx_corner 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $build $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return $spef
}
