source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more with every object query counted, since
# an unmatched query is only a warning to the timer.
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query counted_$query
  proc $query { args } [string map [list QUERY $query] {
    set objects [counted_QUERY -quiet {*}$args]
    if { [llength $objects] == 0 } {
      puts "Unmatched: QUERY $args"
      incr ::unmatched
    }
    return $objects
  }]
}
source $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename counted_$query $query
}
if { $unmatched > 0 } {
  lappend failures "$unmatched constraint queries match nothing"
}

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
set listing $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $listing
set stream [open $listing]
set unconstrained 0
foreach line [split [read $stream] \n] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  # A path under set_max_delay alone is timed, though not against a clock.
  set pattern [string map {[ \\[ ] \\]} $name]
  if { [string first / $name] >= 0 } {
    set objects [get_pins -quiet $pattern]
  } else {
    set objects [get_ports -quiet $pattern]
  }
  set slack ""
  foreach object $objects {
    set slack [get_property $object slack_max]
  }
  if { $slack eq "" || abs($slack) > 1e20 } {
    puts "Unconstrained: $name"
    incr unconstrained
  }
}
close $stream
if { $unconstrained > 0 } {
  lappend failures "$unconstrained unconstrained endpoints or unclocked registers, listed in $listing"
}

# SCAN ENABLE TREE
# scan_en must reach every SE pin through buffers and inverters, with no net
# of the tree driving more than 64 loads, the mark of a net left unbuffered.
set reached 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    incr loads
    set inst [$term getInst]
    if { [[$term getMTerm] getName] == "SE" } {
      incr reached
    } elseif { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
set scan_cells 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SE] != "NULL" } {
    incr scan_cells
  }
}
puts "Scan enable: $reached of $scan_cells SE pins reached, widest net $widest loads"
if { $reached != $scan_cells || $widest > 64 } {
  lappend failures "scan_en reaches $reached of $scan_cells SE pins, with up to $widest loads on a net"
}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set notch_x [expr { [$die xMax] / 2 }]
set notch_y [expr { [$die yMax] / 2 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name leaves the die"
  }
  if { [$box xMin] < $notch_x && [$box yMin] < $notch_y } {
    lappend failures "macro $name lies in the notch"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "$net grid: $message"
  }
}

# TIMING BY CLOCK
# Worst and total negative setup slack at each capture clock, with the
# constraints' derates, on wires estimated from the placement.
estimate_parasitics -placement
foreach clock [all_clocks] {
  set worst ""
  set total 0.0
  foreach pin [all_registers -data_pins -clock $clock] {
    set slack [get_property $pin slack_max]
    if { $slack eq "" || abs($slack) > 1e20 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
    }
  }
  puts [format "Setup %-10s worst %9.1f ps  total negative %11.1f ps" [get_name $clock] $worst $total]
}
report_tns
report_wns
report_design_area

foreach failure $failures {
  puts "Placement check failed: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "Placement checks passed"
