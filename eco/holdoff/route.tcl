source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_NETLIST_ODB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# NETS TO ROUTE
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open_nets
  }
}
puts $report "nets without wires: $open_nets"

# ROUTING
# The routed nets keep their wires, and the router routes those without.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) != "" } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) != "" } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# FILL
# The rows are filled again, the same way as in the flow.
filler_placement $::env(FILL_CELLS)
check_placement
set fillers 0
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    incr fillers
  }
}
puts $report "fillers added: $fillers"
close $report

write_db $::env(ECO_ODB)
