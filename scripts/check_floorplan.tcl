source [file join [file dirname [info script]] .. flow queries.tcl]

# SETTINGS
set settings [dict create]
set stream [open $::env(FLOW_CONFIG)]
foreach line [split [read $stream] \n] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# Lane buffers stand within this distance of their pin groups.
set lane_reach 20.0

# LIBRARIES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
set tech [[ord::get_db] getTech]

# UTILIZATION AT THE FLOORPLAN
# Cells and macros over the L (three quarters of the die), taps left out.
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] } {
    continue
  }
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
}
set utilization [expr { $area / (0.75 * [$die dx] * double([$die dy])) }]
set target [dict get $settings OUTLINE_UTILIZATION]
set tolerance [dict get $settings OUTLINE_UTILIZATION_TOLERANCE]
puts [format "Utilization of the L at the floorplan: %.2f%% (%.0f%% within %.0f points)" \
  [expr { 100 * $utilization }] [expr { 100 * $target }] [expr { 100 * $tolerance }]]
if { abs($utilization - $target) > $tolerance } {
  fail [format "utilization %.2f%% of the L" [expr { 100 * $utilization }]]
}
if { abs([$die dx] - [dict get $settings OUTLINE_ASPECT] * [$die dy]) > [$die dy] / 1000 } {
  fail "the die is [$die dx] by [$die dy], not [dict get $settings OUTLINE_ASPECT]:1"
}
if { abs([$die dy] - [dict get $settings OUTLINE_HEIGHT] * $dbu) > 0.5 } {
  fail "the die is [expr { [$die dy] / double($dbu) }] um high, not the frozen [dict get $settings OUTLINE_HEIGHT] um"
}
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr { $width / 2 }]
set notch_y [expr { $height / 2 }]

proc in_notch { box } {
  expr { [$box xMin] < $::notch_x && [$box yMin] < $::notch_y }
}

# NOTCH
foreach row [$block getRows] {
  if { [in_notch [$row getBBox]] } {
    fail "row [$row getName] reaches into the notch"
  }
}
foreach inst [$block getInsts] {
  if { [in_notch [$inst getBBox]] } {
    fail "[$inst getName] lies in the notch"
  }
}
# Routing pulls each blockage back from the faces by two of its layer's
# pitches, so a routed layout is held to that.
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer == "NULL" } {
    continue
  }
  set gap [expr { [$layer getType] == "ROUTING" ? 2 * [$layer getPitch] : 0 }]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $notch_x - $gap && [$box yMax] >= $notch_y - $gap } {
    lappend blocked [$layer getName]
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getName] ni $blocked } {
    fail "no routing blockage covers the notch on [$layer getName]"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0
       && [$box xMax] >= $notch_x && [$box yMax] >= $notch_y } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fail "no placement blockage covers the notch"
}

# PINS
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    fail "port $name has no pin"
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc lane_names { lane } {
  set names {}
  for { set bit 0 } { $bit < 20 } { incr bit } {
    lappend names "lane_data${lane}\[$bit\]"
  }
  lappend names lane_clk$lane
  for { set bit 20 } { $bit < 40 } { incr bit } {
    lappend names "lane_data${lane}\[$bit\]"
  }
  lappend names lane_rst_n$lane
}

# Checks that a group of pins lies on one edge in the order given. Edge is
# notch_north, notch_east, north or east; step is +1 where the order runs
# east or north, -1 where it runs south. Returns the group's bounding box.
proc check_group { names edge step } {
  set previous ""
  set box_list {}
  foreach name $names {
    set box [pin_box $name]
    if { $box == "" } {
      continue
    }
    set on_edge [switch $edge {
      notch_north { expr { [$box yMin] == $::notch_y && [$box xMax] <= $::notch_x } }
      notch_east { expr { [$box xMin] == $::notch_x && [$box yMax] <= $::notch_y } }
      north { expr { [$box yMax] == $::height } }
      east { expr { [$box xMax] == $::width } }
    }]
    if { !$on_edge } {
      fail "pin $name is not on the $edge edge"
    }
    set position [expr { $edge in {notch_north north} ? [$box xMin] : [$box yMin] }]
    if { $previous != "" && ($position - $previous) * $step <= 0 } {
      fail "pin $name is out of order on the $edge edge"
    }
    set previous $position
    lappend box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set xs [concat [lmap box $box_list { lindex $box 0 }] [lmap box $box_list { lindex $box 2 }]]
  set ys [concat [lmap box $box_list { lindex $box 1 }] [lmap box $box_list { lindex $box 3 }]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set groups [dict create]
dict set groups 0 [check_group [lane_names 0] notch_north 1]
dict set groups 1 [check_group [lane_names 1] notch_north 1]
dict set groups 2 [check_group [lane_names 2] notch_east -1]
dict set groups 3 [check_group [lane_names 3] notch_east -1]
if { [lindex [dict get $groups 0] 2] >= [lindex [dict get $groups 1] 0] } {
  fail "lane 0 is not west of lane 1"
}
if { [lindex [dict get $groups 3] 3] >= [lindex [dict get $groups 2] 1] } {
  fail "lane 2 is not north of lane 3"
}

set names {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend names "trig_event\[$bit\]"
}
lappend names trig_valid
lassign [check_group $names east 1] x1 y1 x2 y2
if { abs(($y1 + $y2) / 2 - $notch_y) > 2 * $dbu } {
  fail "the trigger pins are not centred on the east edge"
}

set core_group [check_group {core_clk core_rst_n} north 1]
set ring_group [check_group {ring_clk ring_rst_n ring_data_in ring_frame_in ring_data_out ring_frame_out} north 1]
set names {scan_en}
for { set chain 0 } { $chain < [dict get $settings SCAN_CHAINS] } { incr chain } {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_group [check_group $names north 1]
set north_pins [expr { [dict get $settings NORTH_PIN_START] * $width }]
if { abs([lindex $core_group 0] - $north_pins) > 2 * $dbu } {
  fail "core_clk is not near [dict get $settings NORTH_PIN_START] W"
}
if { [lindex $core_group 2] >= [lindex $ring_group 0] || [lindex $ring_group 2] >= [lindex $scan_group 0] } {
  fail "the north pins do not run core, ring, scan from west to east"
}

set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { [[$box getTechLayer] getName] != "M7" } {
          fail "supply pin [$bterm getName] is not on M7"
        }
      } elseif { $level > $top_level } {
        fail "pin [$bterm getName] is above [dict get $settings MAX_ROUTING_LAYER]"
      }
    }
  }
}

# MACROS
set channel_min [expr { round([dict get $settings MACRO_PIN_CHANNEL_MIN] * $dbu) }]
set pair_channel [expr { round([dict get $settings MACRO_CHANNEL] * $dbu) }]
set north_row {}
set lane_buffers [dict create]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MY} } {
    fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 {
      set port [clock_source [$inst findITerm wclk]]
      if { [regexp {^lane_clk([0-3])$} $port -> lane] } {
        dict set lane_buffers $lane $inst
      } else {
        fail "lane buffer $name has write clock '$port'"
      }
    }
    default {
      lappend north_row $inst
      if { [$box xMax] + $channel_min > $north_pins || [$box yMin] < $notch_y } {
        fail "macro $name is outside the north row, west of the north pins"
      }
      if { [$box yMax] < $height - round([dict get $settings OUTLINE_MARGIN] * $dbu) } {
        fail "macro $name does not stand on the north edge"
      }
    }
  }
}

# Facing pairs: every MY macro of the north row has an R0 macro of its kind
# to the east across a channel, and the tables are nearest the bend.
foreach west $north_row {
  if { [$west getOrient] != "MY" } {
    continue
  }
  set partner ""
  foreach east $north_row {
    if { [$east getOrient] == "R0" && [[$east getMaster] getName] == [[$west getMaster] getName]
         && [[$east getBBox] xMin] > [[$west getBBox] xMax] } {
      if { $partner == "" || [[$east getBBox] xMin] < [[$partner getBBox] xMin] } {
        set partner $east
      }
    }
  }
  if { $partner == "" } {
    fail "macro [$west getName] has no facing partner"
  } elseif { [[$partner getBBox] xMin] - [[$west getBBox] xMax] < $pair_channel } {
    fail "macros [$west getName] and [$partner getName] share a channel under [dict get $settings MACRO_CHANNEL] um"
  }
}
set table_west $width
set bank_east 0
foreach inst $north_row {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    set table_west [expr { min($table_west, [[$inst getBBox] xMin]) }]
  } else {
    set bank_east [expr { max($bank_east, [[$inst getBBox] xMax]) }]
  }
}
if { $table_west < $bank_east } {
  fail "the table pair is not nearest the bend"
}

# Pin channels, for every macro
foreach inst $macros {
  set box [$inst getBBox]
  if { [pin_edge $inst] == "west" } {
    set strip [list [expr { [$box xMin] - $channel_min }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr { [$box xMax] + $channel_min }] [$box yMax]]
  }
  lassign $strip x1 y1 x2 y2
  if { $x1 < 0 || $x2 > $width || ($x1 < $notch_x && $y1 < $notch_y) } {
    fail "the pin channel of [$inst getName] leaves the L"
  }
  foreach other $macros {
    set b [$other getBBox]
    if { $other != $inst && $x1 < [$b xMax] && [$b xMin] < $x2 && $y1 < [$b yMax] && [$b yMin] < $y2 } {
      fail "the pin channel of [$inst getName] runs into [$other getName]"
    }
  }
}

# Lane buffers beside their pin groups
foreach lane {0 1 2 3} {
  if { ![dict exists $lane_buffers $lane] } {
    fail "no lane buffer for lane $lane"
    continue
  }
  set box [[dict get $lane_buffers $lane] getBBox]
  lassign [dict get $groups $lane] x1 y1 x2 y2
  set dx [expr { max(0, max($x1 - [$box xMax], [$box xMin] - $x2)) }]
  set dy [expr { max(0, max($y1 - [$box yMax], [$box yMin] - $y2)) }]
  set distance [expr { hypot($dx, $dy) / $dbu }]
  puts [format "Lane %d buffer: %.1f um from its pins" $lane $distance]
  if { $distance > $lane_reach } {
    fail [format "lane %d buffer is %.1f um from its pins" $lane $distance]
  }
}

# SCAN CHAINS
# Returns the SI pins and scan outputs that a net reaches across buffers and
# inverters. A chain is followed from scan_in through each QN to the next SI.
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [[$term getMTerm] getName] == "SI" } {
        lappend found $term
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings SCAN_CHAINS]
set limit [dict get $settings SCAN_CHAIN_LIMIT]
set stitched 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set expected [expr { $chain < 4 ? "lane_clk$chain" : ($chain == 4 ? "ring_clk" : "core_clk") }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set end ""
  while { $net != "NULL" && [llength $flops] <= 20000 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "chain $chain forks or breaks after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm* $load] } {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    lappend flops [$inst getName]
    lappend clocks [clock_source [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  incr stitched [llength $flops]
  puts "Scan chain $chain: [llength $flops] flops on $clocks, ends at $end"
  if { $end != "scan_out\[$chain\]" } {
    fail "chain $chain ends at '$end'"
  }
  if { $clocks != $expected } {
    fail "chain $chain is clocked by $clocks, not $expected"
  }
  if { [llength $flops] > $limit && $expected == "core_clk" } {
    fail "chain $chain holds [llength $flops] flops, over $limit"
  }
  if { [string match *sync_first* [lindex $flops end]] } {
    fail "chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
}
# The spare flops of release 1.2 have their clock tied low and stay out of
# the chains (specification, section Spare cells): a scan flop whose clock
# net is driven by a tie-low cell is counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tied 0
  if { $clock_net != "NULL" } {
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] && [string match "TIELO*" [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { $tied } {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if { $spare_flops > 0 } {
  puts "Spare flops with the clock tied low, out of the chains: $spare_flops"
}
if { $stitched != $scan_flops } {
  fail "the chains hold $stitched of $scan_flops scan flops"
}

# ROUTING LAYERS
if { $top_level > [[$tech findLayer M7] getRoutingLevel] } {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], above M7"
}

if { [llength $failures] > 0 } {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check passed"
