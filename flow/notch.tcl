set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr { [$die xMax] / 2 }]
set notch_y [expr { [$die yMax] / 2 }]
set margin [expr { [$core xMin] - [$die xMin] }]

# ROWS
# Rows that reach below the north half start again east of the notch, inset
# from its east face by the margin of the die edges.
set row_start [expr { $notch_x + $margin }]
set rebuilt 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $notch_y + $margin } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr { ([$box xMax] - $row_start) / $spacing }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_start [$box yMin] $orient HORIZONTAL $sites $spacing
  incr rebuilt
}
puts "Notch: $rebuilt rows start at x = [expr { $row_start / double([$block getDbUnitsPerMicron]) }] um"

# KEEP-OUT ON EVERY LAYER
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer 0 0 $notch_x $notch_y
  }
}
odb::dbBlockage_create $block 0 0 $notch_x $notch_y
