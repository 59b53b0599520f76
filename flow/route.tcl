# NOTCH FACES
# The router counts a lane pin against the notch blockage that it touches,
# which it takes for wide metal. Only a face's pin layer is pulled back, and
# only by the spacing that its rules ask between a pin and the blockage (18 nm
# on M3, 72 nm on M4). No shape of that layer fits in so narrow a strip, and
# the notch stays empty, as the abstract tells the parent.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr { [$die xMax] / 2 }]
set notch_y [expr { [$die yMax] / 2 }]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set north_layers {}
set east_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == $notch_y && [$box xMax] <= $notch_x } {
        lappend north_layers [[$box getTechLayer] getName]
      } elseif { [$box xMin] == $notch_x && [$box yMax] <= $notch_y } {
        lappend east_layers [[$box getTechLayer] getName]
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer == "NULL" || [$layer getType] != "ROUTING"
       || [$box xMax] != $notch_x || [$box yMax] != $notch_y } {
    continue
  }
  set name [$layer getName]
  set gap [$layer getSpacing [expr { min([$box dx], [$box dy]) }] [$layer getWidth]]
  set x_max [expr { $name in $east_layers ? $notch_x - $gap : $notch_x }]
  set y_max [expr { $name in $north_layers ? $notch_y - $gap : $notch_y }]
  if { $x_max == $notch_x && $y_max == $notch_y } {
    continue
  }
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $x_max $y_max
  puts [format "Notch: %s blockage ends %.3f um short of the east face, %.3f um of the north face" \
    $name [expr { ($notch_x - $x_max) / $dbu }] [expr { ($notch_y - $y_max) / $dbu }]]
}

# MACRO PIN EDGES
# The macros' signal pins are 24 nm squares on M4 at the pin edge, 24 nm from
# the ends of the macro's own M4 supply bars. A V4 via dropped onto a pin
# reaches within 13 nm of a bar and breaks the corner and end-of-line rules, so
# M5 is blocked along every pin edge, from 60 nm inside it to 12 nm outside,
# and the router leaves each pin on M4 before it turns up.
source [file join [file dirname [info script]] queries.tcl]
set dbu [$block getDbUnitsPerMicron]
set inside [expr { round(0.060 * $dbu) }]
set outside [expr { round(0.012 * $dbu) }]
set m5 [[[ord::get_db] getTech] findLayer M5]
set edges 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [pin_edge $inst] == "west" } {
    set x1 [expr { [$box xMin] - $outside }]
    set x2 [expr { [$box xMin] + $inside }]
  } else {
    set x1 [expr { [$box xMax] - $inside }]
    set x2 [expr { [$box xMax] + $outside }]
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
  incr edges
}
puts "Macros: M5 blocked along $edges pin edges"

# CONGESTION REPORTS
# The router writes a congestion report only where overflow is left at the
# end of its passes, so the reports of an earlier run are removed first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
