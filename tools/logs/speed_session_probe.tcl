source scripts/kit.tcl

# The speed study's session on release 1.3 at 1000 ps, in whichever tool runs it
read_kit_lefs
read_kit_liberty slow
read_def build/flow/results/asap7/jst/single/6_final.def
read_spef build/eco/single/views/jst_slow.spef
set ::clock_tree_built 1
read_sdc constraints/speed/func.sdc
set_propagated_clock [all_clocks]
read_spef build/eco/single/views/jst_slow.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format end -digits 3
