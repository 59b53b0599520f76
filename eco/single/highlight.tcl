# Read by flow/picture.tcl before it saves release 1.3's picture: the area of
# the fix, its spares in use (group 0), its new nets (group 1) and the nets of
# release 1.2 that it taps or whose tie-offs it frees (group 2), over the
# cells without other wires.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

proc read_names { path } {
  set stream [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] "#*"]
  close $stream
  return $names
}

set spares [read_names $::env(SINGLE_IN_USE)]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x0 [expr { min($x0, [$box xMin] / $dbu) }]
  set y0 [expr { min($y0, [$box yMin] / $dbu) }]
  set x1 [expr { max($x1, [$box xMax] / $dbu) }]
  set y1 [expr { max($y1, [$box yMax] / $dbu) }]
  select -type Inst -name $name -highlight 0
}
set ::picture_area [list [expr { $x0 - 12 }] [expr { $y0 - 12 }] [expr { $x1 + 12 }] [expr { $y1 + 12 }]]
foreach net [read_names $::env(SINGLE_NETS)] {
  set group [expr { [string match "eco_single_*" $net] ? 1 : 2 }]
  select -type Net -name $net -highlight $group
}
