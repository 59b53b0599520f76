source [file join [file dirname [info script]] queries.tcl]

# LANE ZONES
# Each lane's receive logic is held to a region that spans its buffer and its
# pin group, widened by LANE_ZONE_REACH away from the notch and kept in the
# core. The lane's tree then stays local, and the lane's input wires do not
# cross its buffer to reach logic placed on the far side.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr { [$die xMax] / 2 }]
set notch_y [expr { [$die yMax] / 2 }]
set reach [expr { round($::env(LANE_ZONE_REACH) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_32x46" } {
    continue
  }
  regexp {^lane_clk([0-3])$} [clock_source [$inst findITerm wclk]] -> lane
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach bterm [$block getBTerms] {
    if { [regexp "^lane_(data|clk|rst_n)$lane" [$bterm getName]] } {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x1 [expr { min($x1, [$pin xMin]) }]
      set y1 [expr { min($y1, [$pin yMin]) }]
      set x2 [expr { max($x2, [$pin xMax]) }]
      set y2 [expr { max($y2, [$pin yMax]) }]
    }
  }
  if { $lane < 2 } {
    set zone [list [expr { max([$core xMin], $x1 - $reach) }] $notch_y \
      [expr { $x2 + $reach }] [expr { $y2 + $reach }]]
  } else {
    set zone [list $notch_x [expr { max([$core yMin], $y1 - $reach) }] \
      [expr { $x2 + $reach }] [expr { $y2 + $reach }]]
  }
  set region [odb::dbRegion_create $block "lane_zone_$lane"]
  odb::dbBox_create $region {*}$zone
  set group [odb::dbGroup_create $region "lane_zone_$lane"]
  set members 0
  foreach cell [$block getInsts] {
    if { [regexp "^lanes\\\\?\\\[$lane\\\\?\\\]\\.lane_rx\\." [$cell getName]] } {
      $group addInst $cell
      incr members
    }
  }
  puts "Lane zones: lane $lane, $members cells in [lmap value $zone { expr { $value / 1000.0 } }] um"
}
