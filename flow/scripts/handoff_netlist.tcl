# Markeb-TXF hand-off netlist

source [file join [file dirname [info script]] load.tcl]
set handoff $::env(HANDOFF_DIR)
read_views 0 slow
read_db [file join $build 6_final.odb]

# Leave out fillers and taps, which have no function and no timing
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical $master
  }
}
set path [file join $handoff markeb_txf.v]
write_verilog -remove_cells $physical $path
puts "handoff: wrote $path without [join $physical {, }]"
