# Prints, for each clock and corner, the insertion delay at the register clock
# pins (the mean of early and late arrival of the rising edge) and its spread,
# and the same for the macro clock pins.
proc report_clock_trees { } {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        lappend blocks [$master getName]
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach corner $::env(CORNERS) {
      set registers {}
      set macros {}
      foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first $head $text]
        if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
          continue
        }
        set latency [expr { ($early + $late) / 2 }]
        if { [get_property [$pin instance] ref_name] in $blocks } {
          lappend macros $latency
        } else {
          lappend registers $latency
        }
      }
      if { [llength $registers] == 0 } {
        continue
      }
      set registers [lsort -real $registers]
      set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
      set line [format "Clock %-9s %-4s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $name $corner [llength $registers] [lindex $registers 0] [lindex $registers end] $mean \
        [expr { [lindex $registers end] - [lindex $registers 0] }]]
      if { [llength $macros] > 0 } {
        set macros [lsort -real $macros]
        append line [format "  macros %6.1f to %6.1f ps" [lindex $macros 0] [lindex $macros end]]
      }
      puts $line
    }
  }
}

# Prints the worst and total negative slack of the late or early checks at
# each corner, from the endpoints' worst paths.
proc report_slack_by_corner { side } {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -format end -endpoint_path_count 1 \
        -group_path_count 1000000 -digits 2
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
      if { ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] } {
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    puts [format "Slack %-3s %-4s worst %8.2f ps  total negative %10.2f ps  failing endpoints %d" \
      $side $corner $worst $total $failing]
  }
}
