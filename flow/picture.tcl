set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

# PLACEMENT VIEW
# Cells, macros, pins, the clock wires once routed and the notch's blockage,
# without the supply grid or the signal wires. The view needs the GUI, which
# runs the commands and returns. The die is named as the area, since a fitted
# view came out empty once the design held placement regions. A script named
# by PICTURE_HIGHLIGHT may change the view before it is saved.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set ::picture_area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
  [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { [info exists ::env(PICTURE_HIGHLIGHT)] } {
    source $::env(PICTURE_HIGHLIGHT)
  }
  save_image -area $::picture_area -width 600 $::env(PICTURE)
} false
