# Markeb-TXF routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocked.tcl]
load_clocked_stage 6_cts

set_route_adjustments

# Route globally
# The router writes its congestion report only where it finds congestion.
set congestion [file join $build reports 7_congestion.rpt]
file delete $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
set overflow [count_markers $congestion]
puts "route: $overflow congested places after global route"
estimate_parasitics -global_routing
report_stage 7_1_global
report_corners 7_1_global
if {$overflow > 0} {
  save_stage 7_1_congested
  error "route: global route left $overflow congested places, see $congestion"
}

# Repair at global route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow(route_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $flow(route_hold_margin)
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [count_markers $congestion]
estimate_parasitics -global_routing
report_stage 7_2_repair
report_corners 7_2_repair
if {$overflow > 0} {
  save_stage 7_2_congested
  error "route: repair left $overflow congested places, see $congestion"
}

# Repair antennas
# The kit's technology LEF has no antenna rules, so the check should find nothing.
set antennas [check_antennas -report_file [file join $build reports 7_antenna.txt]]
if {$antennas > 0} {
  repair_antennas -iterations 3
  detailed_placement
  check_antennas
}

# Route in detail
set_thread_count $flow(route_threads)
set drc [file join $build reports 7_route_drc.rpt]
file delete $drc
detailed_route -output_drc $drc -save_guide_updates -verbose 1
puts "route: [count_markers $drc] violations after detailed route"

# Keep the routed database before fill
# Detailed routing takes most of the stage, so a later failure does not cost it again.
save_stage 7_3_routed

# Fill the rows
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement $flow(fill_cells)
connect_supplies
check_placement -verbose

# Write the database and the DEF before extraction
save_stage 7_route
write_def [file join $build 7_route.def]

# Time the extracted layout
extract_corners 7_route
report_stage 7_route
report_corners 7_route
report_tree 7_route_clock
report_checks -path_delay max -group_path_count 5 -format end > [file join $build reports 7_route_setup.txt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $build reports 7_route_hold.txt]
