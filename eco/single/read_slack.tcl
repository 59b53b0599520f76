# Setup slack at the read-back bits of release 1.2, from which release 1.3's
# bit positions were chosen: the response register's D pin of each bit and
# the decode nets that the fix taps, at the slow corner with the functional
# constraints and their 5% on-chip variation.
source [file join [file dirname [info script]] .. .. scripts kit.tcl]

read_kit_lefs
read_kit_liberty slow
read_def $::env(DEF_FILE)
set jst_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set slack [dict create]
foreach pin [get_pins -hierarchical {cfg_regs.response*/D}] {
  if { [regexp {response\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> bit] } {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    dict set slack $bit [get_property $path slack]
  }
}
puts [format "%-5s %9s" bit "slack ps"]
for { set bit 0 } { $bit < 32 } { incr bit } {
  if { ![dict exists $slack $bit] } {
    error "no response register for bit $bit"
  }
  puts [format "%-5d %9.1f" $bit [dict get $slack $bit]]
}
puts ""
puts [format "%-20s %9s" net "slack ps"]
foreach net {cfg_regs._0630_ cfg_regs._0628_ cfg_regs._0959_} {
  set path [lindex [find_timing_paths -path_delay max -through [get_nets $net]] 0]
  puts [format "%-20s %9.1f" $net [get_property $path slack]]
}
