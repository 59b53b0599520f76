# Read by flow/picture.tcl before it saves the ECO's picture: only the
# cells, the cells of release 1.0 in grey, and highlighted the copied cones
# and repair cells (group 0), the new registers (group 1) and the trigger
# registers that the change feeds (group 2).
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Clock" visible false
select -type Inst -name "eco_*" -highlight 0
foreach pattern {cfg_regs.cfg_holdoff* limit.holdoff_count* limit.strobe_allowed*} {
  select -type Inst -name $pattern -highlight 1
}
foreach pattern {limit.trig_event* limit.trig_valid*} {
  select -type Inst -name $pattern -highlight 2
}
