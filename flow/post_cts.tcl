set block [ord::get_db_block]

# Returns the net above a chain of buffers that ends at net.
proc tree_root { net } {
  while { 1 } {
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
  }
}

# Returns the centre of an instance pin in database units.
proc pin_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# LEAF NETS BY ROOT
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  dict set leaves [tree_root $net] $net 1
}

# Returns the net at the input of an instance with one input.
proc input_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      return [$term getNet]
    }
  }
}

# MACROS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, as much as a whole register cluster, so it
# is not hung on a leaf net. Each macro gets a buffer of its own, fed from the
# net one level above the leaf buffer nearest to it. The macro is then clocked
# about one buffer earlier than the registers around it, which leaves its 50 ps
# input hold to fewer hold buffers in the narrow channels.
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  dict lappend groups [list [$iterm getInst] $root] $iterm
}
set count 0
dict for {key iterms} $groups {
  lassign $key macro root
  if { ![dict exists $leaves $root] } {
    error "no register leaf under [$root getName] for [$macro getName]"
  }
  lassign [pin_center [lindex $iterms 0]] x y
  set best ""
  foreach net [dict keys [dict get $leaves $root]] {
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        lassign [pin_center $term] driver_x driver_y
        set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        if { $best eq "" || $distance < $best } {
          set best $distance
          set nearest [$term getInst]
        }
      }
    }
  }
  set parent [input_net $nearest]
  if { $parent != $root } {
    foreach term [$parent getITerms] {
      if { [$term isOutputSignal] } {
        set parent [input_net [$term getInst]]
      }
    }
  }
  set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUF)]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $parent
    } elseif { [$term isOutputSignal] } {
      $term connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on clkbuf_macro_%d, beside %s at %.1f um" [$macro getName] $count \
    [$nearest getName] [expr { $best / double($dbu) }]]
  incr count
}
global_connect

# CORE TRUNK RULE
# Nets of the core tree that reach no register or macro get double width and
# spacing. MIN_CLK_ROUTING_LAYER keeps the same nets on M5 to M7.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
set nets [list [[$block findBTerm core_clk] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set trunk 1
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match ICG* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    } else {
      set trunk 0
    }
  }
  if { $trunk } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock tree: $trunks core_clk trunk nets on the double rule"

# TIMING ON THE TREE
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] reports.tcl]
report_clock_trees
report_worst_slack -max
report_worst_slack -min
report_tns
