source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(ECO_QUERIES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set touched [dict create]

proc touch { net } {
  global touched
  if { $net != "NULL" } {
    dict set touched [$net getName] 1
  }
}

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return "NULL"
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "net $name is not in the layout"
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "instance $name is not in the layout"
  }
  return $inst
}

# EDITS
# The patch lists nets, cells and registers to create, their pins, and the
# register inputs that move to a new cone.
set edits {}
set stream [open $::env(ECO_EDITS)]
while { [gets $stream line] >= 0 } {
  if { [string index $line 0] != "#" } {
    lappend edits [split $line "\t"]
  }
}
close $stream

set new_cells {}
set new_registers {}
set clock_sources [dict create]
set old_roots {}
foreach edit $edits {
  set values [lassign $edit kind]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $values 0]
    }
    cell {
      lassign $values name master
      lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    register {
      # Every flop of the layout is its scan twin, as the scan swap makes it
      lassign $values name master
      if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> suffix] } {
        error "register $name is a $master, which has no scan twin"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
      lappend new_registers $flop
      lappend new_cells $flop
    }
    pin {
      lassign $values name pin net
      set net [find_net $net]
      [[find_inst $name] findITerm $pin] connect $net
      touch $net
    }
    clock {
      lassign $values name pin kind source
      if { $kind == "port" } {
        set source_net [[$block findBTerm $source] getNet]
      } else {
        set source_net [[[find_inst $source] findITerm GCLK] getNet]
      }
      dict set clock_sources $name $source_net
    }
    root {
      lassign $values name pin net
      set term [[find_inst $name] findITerm $pin]
      set old [$term getNet]
      if { $old != "NULL" } {
        lappend old_roots $old
        touch $old
        $term disconnect
      }
      set net [find_net $net]
      $term connect $net
      touch $net
    }
    default {
      error "unknown edit $kind"
    }
  }
}
puts $report "cells added: [expr { [llength $new_cells] - [llength $new_registers] }] gates, [llength $new_registers] registers"

# DEAD LOGIC
# A net that no longer reaches a pin or a port takes its driver with it, and
# the driver's inputs are looked at in turn. Registers, macros and clock
# cells are kept.
set removed {}
set work [lmap net $old_roots { $net getName }]
while { [llength $work] > 0 } {
  set work [lassign $work name]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst findITerm CLK] != "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] != "NULL" } {
      lappend work [[$term getNet] getName]
      touch [$term getNet]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  dict unset touched $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts $report "cells removed: [llength $removed]"
foreach cell $removed {
  puts $report "  removed $cell"
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, the new
# cells being placed in turn from the ones next to the old layout. The
# legalizer then moves only new cells.
proc signal_nets { inst } {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
      lappend nets $net
    }
  }
  return $nets
}
proc neighbours_center { inst placed } {
  set x 0
  set y 0
  set count 0
  foreach net [signal_nets $inst] {
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || ![dict exists $placed [$cell getName]] } {
        continue
      }
      set box [$cell getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  list [expr { $x / $count }] [expr { $y / $count }]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
while { [llength $waiting] > 0 } {
  set next {}
  set added {}
  foreach inst $waiting {
    set center [neighbours_center $inst $placed]
    if { $center == {} } {
      lappend next $inst
      continue
    }
    lassign $center x y
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
  }
  if { [llength $added] == 0 } {
    error "[llength $next] new cells reach no placed cell"
  }
  foreach name $added {
    dict set placed $name 1
  }
  set waiting $next
}

# The first places only start the new cells. In rounds, each new cell then
# moves to the mean of the other pins on its nets, a net of k other pins
# giving each of them the weight 1/k, with the old cells where they are. This
# is the least squared wire length of the new cells alone, so that a cell
# that joins the configuration registers to the trigger decision lies
# between them rather than beside the first one placed.
proc pull_center { inst } {
  set x 0.0
  set y 0.0
  set weight 0.0
  foreach net [signal_nets $inst] {
    set points {}
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        set box [[$other getInst] getBBox]
        lappend points [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set count [expr { [llength $points] / 2 }]
    foreach {px py} $points {
      set x [expr { $x + $px / $count }]
      set y [expr { $y + $py / $count }]
    }
    if { $count > 0 } {
      set weight [expr { $weight + 1.0 }]
    }
  }
  if { $weight == 0.0 } {
    return {}
  }
  list [expr { $x / $weight }] [expr { $y / $weight }]
}
set rounds 0
while { $rounds < 200 } {
  incr rounds
  set largest 0
  foreach inst $new_cells {
    set center [pull_center $inst]
    if { $center == {} } {
      continue
    }
    lassign $center x y
    set master [$inst getMaster]
    set new_x [expr { round($x - [$master getWidth] / 2.0) }]
    set new_y [expr { round($y - [$master getHeight] / 2.0) }]
    lassign [$inst getLocation] old_x old_y
    set step [expr { abs($new_x - $old_x) + abs($new_y - $old_y) }]
    if { $step > $largest } {
      set largest $step
    }
    $inst setLocation $new_x $new_y
  }
  if { $largest < $dbu / 10 } {
    break
  }
}
puts $report "placement rounds: $rounds (last largest step [format %.2f [expr { $largest / double($dbu) }]] um)"

# The fillers go, every cell of release 1.0 is held, and the legalizer
# moves the new cells to the nearest free sites. The route stage fills the
# rows again, and the fillers come back with their own names wherever a row
# kept its gaps.
set fillers 0
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    incr fillers
  }
}
remove_fillers
puts $report "fillers removed: $fillers"

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc legalize_new_cells { new_names } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells $new_names

# CLOCKS
# Each new flop takes the leaf net nearest to it in the tree of its own
# clock, below the port or below its clock gate, found through the tree's
# buffers.
proc leaf_nets { root } {
  set leaves {}
  set work [list $root]
  while { [llength $work] > 0 } {
    set work [lassign $work net]
    set sinks 0
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend work [[$inst findITerm Y] getNet]
      } elseif { [$term getMTerm] != "NULL" && [[$term getMTerm] getName] == "CLK" } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}
proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}
proc nearest { inst candidates } {
  set best "NULL"
  foreach candidate $candidates {
    set length [distance $inst $candidate]
    if { $best == "NULL" || $length < $best_length } {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}
set leaf_drivers [dict create]
set leaf_net [dict create]
foreach flop $new_registers {
  set source [dict get $clock_sources [$flop getName]]
  set key [$source getName]
  if { ![dict exists $leaf_drivers $key] } {
    set drivers {}
    foreach net [leaf_nets $source] {
      set driver [[driver_of $net] getInst]
      lappend drivers $driver
      dict set leaf_net [$driver getName] $net
    }
    dict set leaf_drivers $key $drivers
  }
  set driver [nearest $flop [dict get $leaf_drivers $key]]
  set net [dict get $leaf_net [$driver getName]]
  [$flop findITerm CLK] connect $net
  touch $net
  puts $report "clock: [$flop getName] on [$net getName] ([format %.1f [expr { [distance $flop $driver] / double($dbu) }]] um)"
}

# SCAN CHAINS
# Each new flop goes into the chain ahead of the nearest core chain flop,
# whose scan input and enable it takes over.
set chains [dict create]
set stream [open $::env(ECO_CHAINS_IN)]
while { [gets $stream line] >= 0 } {
  lassign [split $line " "] chain position clock name
  dict lappend chains $chain [list $clock $name]
}
close $stream
set core_flops {}
dict for {chain members} $chains {
  foreach member $members {
    lassign $member clock name
    if { $clock == "core_clk" } {
      lappend core_flops [find_inst $name]
    }
  }
}
foreach flop $new_registers {
  set after [nearest $flop $core_flops]
  set name [$after getName]
  set scan_in [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $scan_in
  touch [[$flop findITerm SE] getNet]
  touch [[$flop findITerm QN] getNet]
  dict for {chain members} $chains {
    set index [lsearch -exact -index 1 $members $name]
    if { $index >= 0 } {
      dict set chains $chain [linsert $members $index [list core_clk [$flop getName]]]
      puts $report "scan: [$flop getName] into chain $chain ahead of $name"
    }
  }
}
set stream [open $::env(ECO_CHAINS_OUT) w]
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member clock name
    puts $stream "$chain $position $clock $name"
    incr position
  }
  puts $report "chain $chain: $position flops"
}
close $stream

# TIMING
# Repair may size, buffer and pad only the new logic. Every other cell is
# held by dont_touch, and so is every net that neither changed its pins nor
# reaches a new cell: a cell under dont_touch still lets repair put a buffer
# on its net, which would move loads of release 1.0 behind a new buffer.
# The cells that repair adds take the ECO's prefix.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if { ![dict exists $new_names [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set free_nets [dict create]
foreach name [dict keys $touched] {
  dict set free_nets $name 1
}
foreach name [dict keys $new_names] {
  foreach term [[$block findInst $name] getITerms] {
    if { [$term getNet] != "NULL" } {
      dict set free_nets [[$term getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![dict exists $free_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts $report "nets held for repair: [llength $held_nets], free: [dict size $free_nets]"
# Repair legalizes the cells it adds by itself, and moves its neighbours to
# make room unless they are locked, so the old cells stay locked until the
# new ones are legal.
set locked_old {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked_old $inst
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repaired 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  $inst rename eco_[$inst getName]
  dict set new_names [$inst getName] 1
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
  incr repaired
}
foreach name [dict keys $new_names] {
  foreach term [[$block findInst $name] getITerms] {
    touch [$term getNet]
  }
}
legalize_new_cells $new_names
foreach inst $locked_old {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts $report "cells added by repair: $repaired"

# WIRES
# Every net whose pins changed is routed again.
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $report "nets touched: [dict size $touched], wires removed: $rerouted"
close $report

global_connect
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
