# Times the ECO's final layout with its extracted parasitics and the
# router's timing (no derates), and prints the worst setup and hold path
# through the cells that the ECO added, the slack at the trigger outputs'
# registers and the new registers, and the worst paths elsewhere for
# comparison. Fails if no path runs through the new cells.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set new_cells [get_cells eco_*]
if { [llength $new_cells] == 0 } {
  error "no cell of the ECO in the layout"
}
puts "cells of the ECO: [llength $new_cells]"
set corner [lindex $::env(CORNERS) 0]
foreach {side label} {max setup min hold} {
  set scene $corner
  if { $side == "min" } {
    set scene [lindex $::env(CORNERS) end]
  }
  puts "\n=== worst $label path through the new cells, $scene corner"
  report_checks -path_delay $side -scenes $scene -through $new_cells -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  puts "\n=== worst $label path of the layout, $scene corner"
  report_checks -path_delay $side -scenes $scene -format end -digits 1
}
puts "\n=== setup slack at the trigger outputs' and the new registers, $corner corner"
foreach pattern {limit.trig_valid* limit.trig_event* limit.strobe_allowed* limit.holdoff_count* cfg_regs.cfg_holdoff* cfg_regs.response*} {
  set pins [get_pins -quiet $pattern/D]
  if { [llength $pins] == 0 } {
    error "no register matches $pattern"
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts [format "%-28s %3d registers, worst setup slack %s" $pattern [llength $pins] $worst]
}
