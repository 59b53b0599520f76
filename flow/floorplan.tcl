# OUTLINE FROM THE NETLIST
# The floorplan step reads DIE_AREA and CORE_AREA after this hook, so the
# outline derived here takes their place. Flops are counted at the area of
# the scan twin that replaces them once the floorplan is made.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix] } {
    set master [$db findMaster SDFH$suffix]
    incr flops
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE ON THE PLACEMENT GRID
# H/2 must be whole rows and W/2 whole sites, so that the notch edges lie on
# the row and site grid.
set aspect $::env(OUTLINE_ASPECT)
set utilization $::env(OUTLINE_UTILIZATION)
for { set multiple 1 } { $multiple <= 100 } { incr multiple } {
  set step [expr { $multiple * 2 * $row_height }]
  set sites [expr { $aspect * $step / (2 * $site_width) }]
  if { abs($sites - round($sites)) < 1e-6 } {
    break
  }
}

set l_shape_area [expr { ($cell_area + $macro_area) / $utilization }]
set height [expr { round(sqrt($l_shape_area / (0.75 * $aspect)) / $step) * $step }]

# A frozen outline takes its height from the settings. A netlist a few cells
# larger would otherwise round to the next step.
if { [info exists ::env(OUTLINE_HEIGHT)] } {
  set height $::env(OUTLINE_HEIGHT)
  if { abs($height / $step - round($height / $step)) > 1e-6 } {
    error "OUTLINE_HEIGHT $height um is not a multiple of $step um"
  }
}

# The north-west quadrant must hold a pattern bank above a lane buffer. A
# smaller netlist would leave no room for lanes 0 and 1, so the outline
# keeps this height and the utilization check reports the shortfall.
set stack [expr { ([[$db findMaster fakeregfile_128x64] getHeight]
                   + [[$db findMaster fakeregfile_32x46] getHeight]) / double($dbu) }]
set height [expr { max($height, ceil(2 * $stack / $step - 1e-9) * $step) }]
set width [expr { $aspect * $height }]
set margin $::env(OUTLINE_MARGIN)

puts [format "Outline: %d flops counted as scan flops, cells %.1f um2, macros %.1f um2" \
  $flops $cell_area $macro_area]
puts [format "Outline: W %.3f um, H %.3f um on steps of %.3f um, utilization of the L %.2f%%" \
  $width $height $step [expr { 100 * ($cell_area + $macro_area) / (0.75 * $width * $height) }]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
