# Markeb-TXF timing model for one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set name [dict get {slow SS typical TT fast FF} $corner]

# Load one corner only
# With both corners loaded, the fast model takes the slow clock-to-output. The kit has one set
# of extraction rules, so the typical corner reads the slow corner's parasitics.
read_views 0 $corner
read_db [file join $build 6_final.odb]
read_spef [file join $build 6_final_[dict get {slow slow typical slow fast fast} $corner].spef]
read_sdc [file join $handoff markeb_txf_model.sdc]

# Write the model
set path [file join $handoff markeb_txf_$name.lib]
write_timing_model -library_name markeb_txf_$name -cell_name markeb_txf $path.raw

# Turn the supply ports into supply pins
# write_timing_model gives VDD and VSS as plain inputs, which the abstract has as supply pins.
set source [open $path.raw]
set text [read $source]
close $source
file delete $path.raw
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {![regsub $pattern $text $replacement text]} {
    error "handoff: the model has no pin $supply"
  }
  lappend supplies "  voltage_map ($supply, $level);"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $supplies \n]\n" text

# Give each clocked output a second arc with its earliest clock-to-output
# write_timing_model keeps only the latest, which would hide hold at the top by up to the
# spread of a port's paths. An STA takes the later arc for setup and the earlier for hold.
# The second arc is the first moved by the port's earliest less its latest arrival, without
# derates, as the model has none. OpenSTA maps equal arcs of a cell onto the first one's
# tables, so the second carries an always-true SDF condition to stay apart.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set spread {}
foreach port [get_ports -filter "direction == output"] {
  set port_pin [sta::get_port_pin $port]
  set shifts {}
  foreach edge {rise fall} {
    set latest [get_property $port_pin arrival_max_$edge]
    set earliest [get_property $port_pin arrival_min_$edge]
    if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6} {
      set shifts {}
      break
    }
    lappend shifts $edge [expr {$earliest - $latest}]
  }
  if {[llength $shifts]} {
    dict set spread [get_full_name $port] $shifts
  }
}

proc shift_values {line shift} {
  regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail
  set moved [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $shift}]}]
  return "$head[join $moved {,}]$tail"
}

set lines {}
set pin ""
set arc {}
set copies 0
foreach line [split $text "\n"] {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  if {$line eq "      timing() \{" && [dict exists $spread $pin]} {
    set arc [list $line]
    continue
  } elseif {[llength $arc]} {
    lappend arc $line
    if {$line ne "      \}"} {
      continue
    }
    lappend lines {*}$arc
    if {[lsearch -exact $arc "        timing_type : rising_edge;"] >= 0} {
      set table ""
      foreach arc_line $arc {
        if {$arc_line eq "        timing_type : rising_edge;"} {
          lappend lines $arc_line "        sdf_cond : \"1'b1\";"
          continue
        }
        regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $arc_line -> table
        if {[string match *values(* $arc_line] && $table in {cell_rise cell_fall}} {
          set arc_line [shift_values $arc_line [dict get $spread $pin [string range $table 5 end]]]
        }
        lappend lines $arc_line
      }
      incr copies
    }
    set arc {}
    continue
  }
  lappend lines $line
}
set text [join $lines "\n"]

# Write the model with the generator's line
set target [open $path w]
puts $target "/* Written by flow/scripts/8_model.tcl from the final database, corner $name, mode func */"
puts -nonewline $target $text
close $target
set clocks [regexp -all {clock : true;} $text]
foreach kind {setup_rising hold_rising rising_edge} {
  set count($kind) [regexp -all "timing_type : $kind;" $text]
}
puts "handoff: wrote $path with $clocks clock pins, $count(setup_rising) setup, $count(hold_rising) hold and $count(rising_edge) clock-to-output arcs, $copies of them earliest"
if {$clocks != 2 || $count(setup_rising) == 0 || $count(hold_rising) == 0 || $copies == 0 || $count(rising_edge) != 2 * $copies} {
  error "handoff: $path lacks clock pins or port arcs"
}
