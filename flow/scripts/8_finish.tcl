# Markeb-TXF final database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocked.tcl]
load_clocked_stage 9_eco

# Write the final database, DEF and netlist before extraction
save_stage 6_final
write_def [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

# Extract the routed wires and time each corner on its own copy
# The kit has one set of extraction rules, so both corners' files hold the same parasitics.
file copy -force [extract_corners 6_final_slow] [file join $build 6_final_fast.spef]
report_stage 6_final
report_corners 6_final
report_tree 6_final_clock
report_checks -path_delay max -group_path_count 5 -format end > [file join $build reports 6_final_setup.txt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $build reports 6_final_hold.txt]
report_checks -path_delay max -digits 1 > [file join $build reports 6_final_worst.txt]
