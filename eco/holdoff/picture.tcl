# Picture of the ECO's final layout: the cells of release 1.0 in grey, and
# highlighted the copied cones and repair cells (group 0), the new registers
# (group 1) and the trigger registers that the change feeds (group 2).
source [file join [file dirname [info script]] .. .. scripts kit.tcl]
read_kit_lefs
read_def $::env(DEF_FILE)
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
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco_*" -highlight 0
  foreach pattern {cfg_regs.cfg_holdoff* limit.holdoff_count* limit.strobe_allowed*} {
    select -type Inst -name $pattern -highlight 1
  }
  foreach pattern {limit.trig_event* limit.trig_valid*} {
    select -type Inst -name $pattern -highlight 2
  }
  save_image -area $::picture_area -width 600 $::env(PICTURE)
} false
