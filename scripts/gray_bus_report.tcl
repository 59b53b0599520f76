source [file join [file dirname [info script]] kit.tcl]

# LIMITS
set delay_limit 800.0
set spread_limit 150.0
set minimum_bits 6
set expected_buses 8

# OUTPUT
set corner $::env(CORNER)
open_report $::env(REPORT_FILE)

# LIBRARIES
read_kit_lefs
read_kit_liberty $corner
set flavour [dict get {slow SS typical TT fast FF} $corner]

# DESIGN
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# The clock network is timed without derates. The flops of one bus share most
# of their tree, and a derate on that shared part would read as spread.
set_timing_derate -clock -early -cell_delay -net_delay 1.0
set_timing_derate -clock -late -cell_delay -net_delay 1.0

# CLOCKS
# A clock whose port drives only buffers and inverters has a tree, and is
# propagated. Before the tree the clocks stay ideal.
set trees {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set net [[$block findBTerm $port] getNet]
  set buffered 1
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    set_propagated_clock $clock
    lappend trees [get_name $clock]
  }
}

# PARASITICS
# Clock nets are estimated only once their clocks are propagated. With
# ESTIMATE_UNEXTRACTED=1 every net is first estimated from the placement and
# the SPEF then replaces the estimate of each net that it holds, so a net left
# out of it keeps the estimate.
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  set estimate_rest [expr { [info exists ::env(ESTIMATE_UNEXTRACTED)] && $::env(ESTIMATE_UNEXTRACTED) eq "1" }]
  if { $estimate_rest } {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
  }
  read_spef $::env(SPEF_FILE)
  report_parasitic_annotation
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
  if { $estimate_rest } {
    append parasitics ", nets that it leaves out estimated from placement"
  }
} else {
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BUSES
# A bus is the set of first synchronizer stages of one synchronizer whose
# launch flops, in another clock domain, hold a Gray pointer.
set buses [dict create]
foreach first [get_cells *sync_first*] {
  set data_pin [get_pins -of_objects $first -filter "lib_pin_name==D"]
  set capture_clock [get_name [lindex [get_property [get_pins -of_objects $first -filter "lib_pin_name==CLK"] clocks] 0]]
  set launches {}
  foreach path [find_timing_paths -to $data_pin -path_delay max -unconstrained \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set start_clock [get_property $path startpoint_clock]
    if { $start_clock in {"" NULL} || [get_name $start_clock] eq $capture_clock } {
      continue
    }
    set launch [get_cells -of_objects [get_property $path startpoint]]
    if { [string match *gray* [get_full_name $launch]] } {
      lappend launches [list $launch [get_name $start_clock]]
    }
  }
  set launches [lsort -unique $launches]
  if { [llength $launches] == 0 } {
    continue
  }
  regexp {^(.*)\.sync_first} [get_full_name $first] -> synchronizer
  if { [llength $launches] > 1 } {
    fail "$synchronizer: [get_full_name $first] is reached from [llength $launches] Gray flops"
  }
  lassign [lindex $launches 0] launch launch_clock
  dict lappend buses $synchronizer [list $launch $first $launch_clock $capture_clock]
}

# DELAYS
# A bit's delay runs from the launch flop's clock pin to the first stage's D
# pin. The clock pin's time in the path report holds the launch edge and the
# clock latency, and both are taken off.
proc data_delay { clock_pin data_pin min_max } {
  sta::with_output_to_variable text [list report_checks -from $clock_pin -to $data_pin \
    -path_delay $min_max -unconstrained -format full_clock_expanded -digits 2]
  set launch ""
  set arrival ""
  foreach line [split $text \n] {
    if { $launch eq "" && [regexp {^\s*\S+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> time pin]
         && $pin eq [get_full_name $clock_pin] } {
      set launch $time
    }
    if { $arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] } {
      set arrival $time
    }
  }
  if { $launch eq "" || $arrival eq "" } {
    error "no $min_max path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
  }
  return [expr { $arrival - $launch }]
}

# An ideal clock arrives at its edge, 0. The pin's arrival is read only on a
# built tree, because on an ideal clock net it was seen to hold data arrivals.
proc clock_arrival { clock_pin clock min_max } {
  if { $clock ni $::trees } {
    return 0.0
  }
  set time [get_property $clock_pin arrival_${min_max}_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    error "no clock arrives at [get_full_name $clock_pin]"
  }
  return $time
}

# REPORT
report "Gray-bus report, corner $corner ($flavour), parasitics $parasitics"
if { [llength $trees] > 0 } {
  report "Propagated clocks: [join $trees {, }]"
} else {
  report "No clock tree yet: every clock is ideal."
}
report "Delay: late data path from launch clock pin to first-stage D pin, without clock latency, held to [expr { int($delay_limit) }] ps."
report "Arrival: at each first-stage D pin, launch clock edge and latency plus data path, less the capture clock's arrival at that stage, both edges at 0."
report "Spread: latest late arrival (late launch clock and data, early capture clock) less earliest early arrival, held to [expr { int($spread_limit) }] ps. Clock networks are not derated."
report [format "%-40s %-22s %4s %9s %10s %11s %9s  %s" bus clocks bits "delay ps" "latest ps" "earliest ps" "spread ps" result]
dict for {synchronizer bits} $buses {
  set slowest ""
  set latest ""
  set earliest ""
  foreach bit $bits {
    lassign $bit launch first launch_clock capture_clock
    set launch_pin [get_pins -of_objects $launch -filter "lib_pin_name==CLK"]
    set capture_pin [get_pins -of_objects $first -filter "lib_pin_name==CLK"]
    set data_pin [get_pins -of_objects $first -filter "lib_pin_name==D"]
    set late [data_delay $launch_pin $data_pin max]
    set early [data_delay $launch_pin $data_pin min]

    # The late arrival takes the late launch clock and the early capture
    # clock, and the early arrival the reverse.
    set late_arrival [expr { [clock_arrival $launch_pin $launch_clock max] + $late
                             - [clock_arrival $capture_pin $capture_clock min] }]
    set early_arrival [expr { [clock_arrival $launch_pin $launch_clock min] + $early
                              - [clock_arrival $capture_pin $capture_clock max] }]
    puts [format "  bit %s delay late %.1f early %.1f arrival late %.1f early %.1f" \
            [get_full_name $first] $late $early $late_arrival $early_arrival]

    if { $slowest eq "" || $late > $slowest } {
      set slowest $late
      set slowest_bit [get_full_name $first]
    }
    if { $latest eq "" || $late_arrival > $latest } {
      set latest $late_arrival
      set latest_bit [get_full_name $first]
    }
    if { $earliest eq "" || $early_arrival < $earliest } {
      set earliest $early_arrival
      set earliest_bit [get_full_name $first]
    }
  }

  # Limits of this bus
  set spread [expr { $latest - $earliest }]
  set misses {}
  if { [llength $bits] < $minimum_bits } {
    lappend misses "$synchronizer: [llength $bits] bits found, fewer than $minimum_bits"
  }
  if { $slowest > $delay_limit } {
    lappend misses [format "%s: %s arrives %.0f ps after launch, over %.0f ps" \
                      $synchronizer $slowest_bit $slowest $delay_limit]
  }
  if { $spread > $spread_limit } {
    lappend misses [format "%s: arrivals spread over %.0f ps, over %.0f ps (latest at %s, earliest at %s)" \
                      $synchronizer $spread $spread_limit $latest_bit $earliest_bit]
  }
  report [format "%-40s %-22s %4d %9.1f %10.1f %11.1f %9.1f  %s" $synchronizer "$launch_clock -> $capture_clock" \
            [llength $bits] $slowest $latest $earliest $spread [expr { [llength $misses] > 0 ? "FAIL" : "pass" }]]
  foreach miss $misses {
    fail $miss
  }
}
if { [dict size $buses] != $expected_buses } {
  fail "[dict size $buses] Gray buses found, not $expected_buses"
}

if { $failures > 0 } {
  report "Gray-bus report at $corner: $failures failures"
  close $report_stream
  exit 1
}
report "Gray-bus report at $corner: every bus within [expr { int($delay_limit) }] ps and [expr { int($spread_limit) }] ps"
close $report_stream
