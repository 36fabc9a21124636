# Markeb-TXF power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan slow
source [file join [file dirname [info script]] power_grid.tcl]

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
