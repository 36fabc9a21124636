# Markeb-TXF hand-off constraints for one mode

source [file join [file dirname [info script]] load.tcl]
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)

# Read the final database with the slow corner's cells
read_views 0 slow
read_db [file join $build 6_final.odb]
read_spef [file join $build 6_final_slow.spef]

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc [file join $project_root constraints markeb_txf_$mode.sdc]
set_propagated_clock [all_clocks]
set path [file join $handoff markeb_txf_$mode.sdc]
write_sdc -no_timestamp $path
puts "handoff: wrote $path"

# Drop the port drivers for the timing models
# write_timing_model counts a port's driving cell into every arc from that port, about 25 ps
# on the clock, which would hide hold at the top. The top gives its own drivers.
if {$mode eq "func"} {
  set source [open $path]
  set model_path [file join $handoff markeb_txf_model.sdc]
  set target [open $model_path w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {$dropped == 0} {
    error "handoff: $path has no port drivers to drop"
  }
  puts "handoff: wrote $model_path without $dropped port drivers"
}
