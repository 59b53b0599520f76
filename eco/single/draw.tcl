# SINGLE-SHOT TRIGGER: WIRES OF THE CHANGED NETS
# Draws the wires that the routing session gave the changed nets into the
# edited database, in which every other wire of release 1.2 stands as it was.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SINGLE_EDITED_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(SINGLE_REPORT) w]

# One DEF wiring statement into a wire: each element is a layer and its
# points, ending in a via, a patch or nothing.
proc draw_wiring { net wiring } {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element [split [regsub -all {\s+NEW\s+} " $wiring" "\x01"] "\x01"] {
    set words [regexp -all -inline {\S+} [string map {( " " ) " "} $element]]
    if { $words eq "" } {
      continue
    }
    set layer [$::tech findLayer [lindex $words 0]]
    if { $layer == "NULL" } {
      error "[$net getName]: no layer [lindex $words 0]"
    }
    $encoder newPath $layer ROUTED
    set rest [lrange $words 1 end]
    set x ""
    set y ""
    while { [llength $rest] >= 2 && [regexp {^(-?[0-9]+|\*)$} [lindex $rest 0]] } {
      if { [lindex $rest 0] ne "*" } { set x [lindex $rest 0] }
      if { [lindex $rest 1] ne "*" } { set y [lindex $rest 1] }
      $encoder addPoint $x $y
      set rest [lrange $rest 2 end]
    }
    switch [llength $rest] {
      0 {}
      1 {
        set via [$::tech findVia [lindex $rest 0]]
        if { $via == "NULL" } {
          error "[$net getName]: no via [lindex $rest 0]"
        }
        $encoder addTechVia $via
      }
      5 {
        if { [lindex $rest 0] ne "RECT" } {
          error "[$net getName]: unread wiring '$element'"
        }
        $encoder addRect {*}[lrange $rest 1 end]
      }
      default {
        error "[$net getName]: unread wiring '$element'"
      }
    }
  }
  $encoder end
}

# ROUTED NETS OF THE COPY
set stream [open $::env(SINGLE_NETS)]
set changed [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] "#*"]
close $stream
set stream [open $::env(SINGLE_ROUTED_DEF)]
set text [read $stream]
close $stream
if { ![regexp {\nNETS [0-9]+ ;\n(.*?)\nEND NETS} $text -> nets] } {
  error "the routed copy has no NETS section"
}
set wiring [dict create]
foreach statement [split [string map {";\n" "\x01"} $nets] "\x01"] {
  set statement [string trim $statement]
  set start [string first "+ ROUTED" $statement]
  if { [regexp {^- (\S+)} $statement -> name] && $start >= 0 } {
    dict set wiring $name [string range $statement [expr { $start + 8 }] end]
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "net $name is not in the edited database"
  }
  if { [$net getWire] != "NULL" } {
    error "net $name still has wires"
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { ![dict exists $wiring $name] } {
    error "net $name has no wires in the routed copy"
  }
  draw_wiring $net [dict get $wiring $name]
}
puts $report "nets drawn from the routed copy: [llength $changed]"

# Every net with two pins or more has wires.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    error "net [$net getName] has no wires"
  }
}
close $report

write_db $::env(SINGLE_ODB)
