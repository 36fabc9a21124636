# Markeb-TXF common loading

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set build $::env(FLOW_BUILD)
if {[file pathtype $build] ne "absolute"} {
  set build [file join $project_root $build]
}
source [file join $project_root flow settings.tcl]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(NUM_CORES)

# Technology and cells
proc read_views {{lefs 1} {corners {slow fast}}} {
  global platform
  source $platform/liberty_suppressions.tcl
  if {!$lefs} {
    read_libraries $corners
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_libraries $corners
}

# Liberty at the given corners
proc read_libraries {corners} {
  global platform
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavor {LVT RVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    # SRAMs have one typical view, used at every corner
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  }
}

# Constraints and parasitics
proc read_constraints {{tree_built 0}} {
  global project_root platform flow
  # Leave scan free, so that shift paths are repaired with the functional ones
  set ::scan_free 1
  # Once the tree is built, port budgets count from its mean arrival
  set ::clock_tree_built $tree_built
  read_sdc [file join $project_root constraints markeb_txf_func.sdc]
  # Time nothing from the scan controls. Every sign-off mode holds them by case analysis, and
  # the flow leaves them free only so that the scan inputs of the flops are timed.
  set_false_path -from [get_ports {scan_en scan_mode}]
  source $platform/setRC.tcl
  # Give the power layers resistance, as the extraction rules do
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  set_dont_use $flow(dont_use)
}

# Join every supply pin to VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Route signals on M2 to M7 only
proc set_layers {} {
  global flow
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

# Read a stage's database with views and constraints
proc load_stage {name {corners {slow fast}}} {
  global build
  read_views 0 $corners
  read_db [file join $build $name.odb]
  read_constraints
  set_layers
}

# Write a stage's database
proc save_stage {name} {
  global build
  write_db [file join $build $name.odb]
  puts "flow: wrote [file join $build $name.odb]"
}

# Print a short timing and size summary
# Cells and their area leave out SRAMs, taps and fillers.
proc report_stage {name} {
  global build
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set report [open [file join $build reports $name.txt] w]
  foreach line [list \
      "stage $name" \
      "cells $cells" \
      "cell_area_um2 [format %.1f $area]" \
      "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
      "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]" \
      "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
      "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"] {
    puts "flow: $line"
    puts $report $line
  }
  close $report
}
