source [file join [file dirname [info script]] reports.tcl]

# PARASITICS BY CORNER
# The final report reads its SPEF once for every corner, which leaves the fast
# corner's hold a few ps off. Each corner reads it again for itself.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FIGURES
report_slack_by_corner max
report_slack_by_corner min
report_clock_trees
report_design_area
