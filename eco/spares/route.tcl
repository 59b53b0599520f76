# SPARE CELLS: TIE-NET WIRES AND FILL
# Takes the tie nets' wires from the session that routed them alone
# (eco/spares/route_ties.tcl), draws them into the placed database, where
# every wire of release 1.1 stands as it was, and fills the sites that the
# spares left free.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SPARES_PLACED_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(SPARES_REPORT) w]

# TIE NETS OF THE ROUTED COPY
# Each wiring element is a layer, its points, and a via or a patch at the
# last point; anything else stops the stage.
set file [open $::env(SPARES_TIES_DEF)]
set text [read $file]
close $file
if { ![regexp {\nNETS [0-9]+ ;\n(.*?)\nEND NETS} $text -> nets] } {
  error "the routed copy has no NETS section"
}
set drawn 0
foreach statement [split [string map {";\n" "\x01"} $nets] "\x01"] {
  set statement [string trim $statement]
  if { ![regexp {^- (spare_c[0-9]+_tie_lo) } $statement -> name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "tie net $name is not in the placed database"
  }
  if { [$net getWire] != "NULL" } {
    error "tie net $name already has wires"
  }
  set start [string first "+ ROUTED" $statement]
  if { $start < 0 } {
    error "tie net $name has no wires in the routed copy"
  }
  set wiring [string range $statement [expr { $start + 8 }] end]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element [split [string map {" NEW " "\x01" "\nNEW " "\x01"} " $wiring"] "\x01"] {
    set words [regexp -all -inline {\S+} [string map {( " " ) " "} $element]]
    if { [llength $words] == 0 } {
      continue
    }
    set layer [$tech findLayer [lindex $words 0]]
    if { $layer == "NULL" } {
      error "tie net $name: unknown layer [lindex $words 0]"
    }
    $encoder newPath $layer ROUTED
    set words [lrange $words 1 end]
    set x ""
    set y ""
    while { [llength $words] >= 2 && [regexp {^(-?[0-9]+|\*)$} [lindex $words 0]] } {
      lassign $words new_x new_y
      if { $new_x ne "*" } { set x $new_x }
      if { $new_y ne "*" } { set y $new_y }
      $encoder addPoint $x $y
      set words [lrange $words 2 end]
    }
    if { [llength $words] == 5 && [lindex $words 0] eq "RECT" } {
      $encoder addRect {*}[lrange $words 1 end]
    } elseif { [llength $words] == 1 } {
      set via [$tech findVia [lindex $words 0]]
      if { $via == "NULL" } {
        error "tie net $name: unknown via [lindex $words 0]"
      }
      $encoder addTechVia $via
    } elseif { [llength $words] != 0 } {
      error "tie net $name: unread wiring '$element'"
    }
  }
  $encoder end
  incr drawn
}
puts $report "tie nets drawn from the routed copy: $drawn"

# Every net with two pins or more now has wires.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    error "net [$net getName] has no wires"
  }
}

# FILL
# The sites that the spares left free of the removed fill get fill again, the
# same way as in the flow.
proc count_fill { block } {
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match "FILLER*" $master] || [string match "DECAP*" $master] } {
      incr count
    }
  }
  return $count
}
set before [count_fill $block]
filler_placement $::env(FILL_CELLS)
check_placement
puts $report "fill cells added: [expr { [count_fill $block] - $before }]"
close $report

write_db $::env(SPARES_ODB)
