# Markeb-TXF port timing of the block or of its model

set scripts [file dirname [file normalize [info script]]]
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set name [dict get {slow SS typical TT fast FF} $corner]
set compare [file join $handoff compare]
file mkdir $compare

# Split the model's constraints into port clocks, derates and the rest
# Both sessions read them with every port delay at 0 against its clock, and with no uncertainty
# and no derates, as write_timing_model leaves those out. A session of the block then measures
# once more with the derates of sign-off.
set source [open [file join $handoff markeb_txf_model.sdc]]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set port_clocks {}
set derates {}
set held {}
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
    dict set port_clocks $port [list $direction $clock]
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend held $port
    lappend kept $line
  } elseif {[string match set_timing_derate* $line]} {
    lappend derates $line
  } elseif {![regexp {^(set_clock_uncertainty|current_design)} $line]} {
    lappend kept $line
  }
}
set boundary [file join $compare boundary_$side.sdc]
set target [open $boundary w]
puts $target [join $kept "\n"]
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  puts $target "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
close $target

# Load the block with its parasitics, or the model in a one-instance wrapper
if {$side eq "block"} {
  source [file join $scripts load.tcl]
  read_views 0 $corner
  read_db [file join $build 6_final.odb]
  read_spef [file join $build 6_final_[dict get {slow slow typical slow fast fast} $corner].spef]
  set unwired {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unwired [$bterm getName]
    }
  }
} else {
  set unwired {}
  set model [file join $handoff markeb_txf_$name.lib]
  read_liberty $model
  set source [open $model]
  set pins [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} [read $source]]
  close $source
  set buses {}
  foreach {match pin direction} $pins {
    regexp {^(\w+)(?:\[(\d+)\])?$} $pin -> bus bit
    set top [expr {$bit eq "" ? -1 : $bit}]
    if {[dict exists $buses $bus]} {
      set top [expr {max($top, [lindex [dict get $buses $bus] 1])}]
    }
    dict set buses $bus [list $direction $top]
  }
  set declarations {}
  set connections {}
  dict for {bus entry} $buses {
    lassign $entry direction top
    lappend declarations "  $direction [expr {$top < 0 ? {} : "\[$top:0\] "}]$bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set wrapper [file join $compare wrapper_$name.v]
  set target [open $wrapper w]
  puts $target "module markeb_txf_top ([join [dict keys $buses] {, }]);"
  puts $target [join $declarations "\n"]
  puts $target "  markeb_txf u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $target
  read_verilog $wrapper
  link_design markeb_txf_top
}
read_sdc $boundary

# Measure each port's worst check or delay against its clock
# Inputs give the setup and hold requirement at the port, outputs the latest and earliest
# clock-to-output, each in ps from the clock's edge at its port, as write_timing_model
# computes them. With the port delays at 0, each follows from the port's slack.
proc measure {} {
  global port_clocks held unwired
  set found {}
  foreach port [lsort -dictionary [dict keys $port_clocks]] {
    # Skip the ports under case analysis and those that reach no cell, such as reserved bits
    if {$port in $held || $port in $unwired} {
      continue
    }
    lassign [dict get $port_clocks $port] direction clock
    set period [get_property [get_clocks $clock] period]
    set setup_slack [get_property [get_ports $port] slack_max]
    set hold_slack [get_property [get_ports $port] slack_min]
    if {$direction eq "input"} {
      set values [list max [expr {$period - $setup_slack}] min [expr {-$hold_slack}]]
    } else {
      set values [list max [expr {$period - $setup_slack}] min $hold_slack]
    }
    foreach {check value} $values {
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend found [list $port $direction $clock $check [format %.2f $value]]
      }
    }
  }
  return $found
}

proc write_table {path rows} {
  set target [open $path w]
  foreach row $rows {
    puts $target [join $row "\t"]
  }
  close $target
  puts "handoff: wrote $path with [llength $rows] rows"
}

write_table [file join $compare ${side}_$name.tsv] [measure]
if {$side eq "block"} {
  foreach line $derates {
    eval $line
  }
  write_table [file join $compare derated_$name.tsv] [measure]
}
