# Times release 1.3's final layout at one corner with its extracted
# parasitics, the constraints of the functional mode and their 5% on-chip
# variation, and prints the worst setup and hold path through each spare that
# the fix took, and the slack at the nets that it taps. Fails if a spare in
# use lies on no timed path.
source [file join [file dirname [info script]] .. .. scripts kit.tcl]

set corner $::env(CORNER)
read_kit_lefs
read_kit_liberty $corner
read_def $::env(DEF_FILE)
set jst_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set side [expr { $corner eq "fast" ? "min" : "max" }]
set check [expr { $side eq "max" ? "setup" : "hold" }]
set stream [open $::env(IN_USE)]
set spares [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] "#*"]
close $stream

# PATHS THROUGH THE SPARES IN USE
puts [format "%-24s %-10s %9s  %s" spare $check "slack ps" "startpoint -> endpoint"]
set failures 0
foreach spare $spares {
  set paths [find_timing_paths -path_delay $side -through [get_cells $spare] -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL $spare lies on no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-24s %-10s %9.1f  %s -> %s" $spare $check [expr { [get_property $path slack] }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TAPPED NETS
puts ""
puts [format "%-34s %-10s %9s" net $check "slack ps"]
set stream [open $::env(NETS)]
foreach net [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] "#*"] {
  if { [string match "spare_c*_tie_lo" $net] || [string match "eco_single_*" $net] } {
    continue
  }
  set paths [find_timing_paths -path_delay $side -through [get_nets $net] -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts [format "%-34s %-10s %9s" $net $check "untimed"]
    continue
  }
  puts [format "%-34s %-10s %9.1f" $net $check [get_property [lindex $paths 0] slack]]
}

# WORST PATHS
foreach spare $spares {
  if { [string match "*_sdfhx1_*" $spare] || [string match "*_ao21x1_*" $spare] } {
    puts "\n=== worst $check path through $spare, $corner corner"
    report_checks -path_delay $side -through [get_cells $spare] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
puts "\n=== worst $check paths of the layout, $corner corner"
report_checks -path_delay $side -group_path_count 5 -format end -digits 1
if { $failures } {
  error "$failures spares in use on no timed path"
}
