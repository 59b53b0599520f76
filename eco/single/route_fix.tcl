# SINGLE-SHOT TRIGGER: ROUTING OF THE CHANGED NETS ALONE
# On a copy of the edited layout in which every other net is special wiring
# (eco/spares/hold_wires.py), so that the router moves none of their wires.
source [file join [file dirname [info script]] .. spares route_args.tcl]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SINGLE_HELD_DEF)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_single.rpt
detailed_route {*}[spares_route_args $::env(REPORTS_DIR)/single_route_drc.rpt] -no_timing
write_def $::env(SINGLE_ROUTED_DEF)
