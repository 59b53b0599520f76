source [file join [file dirname [info script]] .. kit.tcl]

# The kit has one set of extraction rules, which every corner shares, and the
# final report extracts with the same rules and model.
read_kit_lefs
read_kit_liberty $::env(CORNER)
read_def $::env(DEF_FILE)
source $kit_platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
