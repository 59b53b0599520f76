# SPARE CELLS: ROUTING OF THE TIE NETS ALONE
# A session of its own on a copy of the placed layout in which every routed
# net of release 1.1 is special wiring (eco/spares/hold_wires.py), so that the
# router routes the tie nets around those wires and moves none of them.
source [file join [file dirname [info script]] route_args.tcl]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARES_HELD_DEF)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route {*}[spares_route_args $::env(REPORTS_DIR)/spares_route_drc.rpt] -no_timing
write_def $::env(SPARES_TIES_DEF)
