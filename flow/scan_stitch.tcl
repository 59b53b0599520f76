source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]

# Returns the net of an input port, past the port's own buffer if it has one.
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      foreach term [$buffer getITerms] {
        if { [$term isOutputSignal] } {
          return [$term getNet]
        }
      }
    }
  }
  return $net
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL"
       || [$inst findITerm QN] == "NULL" } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { $clock == "" } {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}
if { [lsort [dict keys $domains]] != {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} } {
  error "scan flops on the clocks [lsort [dict keys $domains]]"
}

# ORDER BY LOCATION
# A serpentine over bands of 20 rows keeps neighbours in a chain close.
set band [expr { 20 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
proc serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# CHAINS
# Chains 0 to 3 hold the lane domains, chain 4 the ring domain, and the rest
# share the core flops in equal runs of the serpentine.
set chains {}
foreach clock {lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
  lappend chains [serpentine [dict get $domains $clock] $band]
}
set core_flops [serpentine [dict get $domains core_clk] $band]
set core_chains [expr { $::env(SCAN_CHAINS) - [llength $chains] }]
set length [expr { ([llength $core_flops] + $core_chains - 1) / $core_chains }]
if { $length > $::env(SCAN_CHAIN_LIMIT) } {
  error "[llength $core_flops] core flops need chains of $length, over $::env(SCAN_CHAIN_LIMIT)"
}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend chains [lrange $core_flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. The last flop changes places with the nearest
# earlier flop that is not one.
set fixed {}
foreach flops $chains {
  set last [expr { [llength $flops] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![string match *sync_first* [[lindex $flops $index] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $last]
  lset flops $last [lindex $flops $index]
  lset flops $index $tail
  lappend fixed $flops
}
set chains $fixed

# Removes the cells that drive nothing once a port leaves its net, such as
# the port buffer and the tie that held scan_out low in the RTL.
proc remove_dangling { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        return
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
# QN feeds the next SI, so each stage inverts the shifted bit. The last QN
# reaches scan_out through a buffer of its own.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
foreach mterm [$buffer_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT { set buffer_input [$mterm getName] }
    OUTPUT { set buffer_output [$mterm getName] }
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if { $old_net != "NULL" } {
    $port disconnect
    remove_dangling $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_input] connect $previous
  [$buffer findITerm $buffer_output] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  set clock [clock_source [[lindex $flops 0] findITerm CLK]]
  puts "Scan chain $chain: [llength $flops] flops on $clock"
  set position 0
  foreach inst $flops {
    puts $report "$chain $position $clock [$inst getName]"
    incr position
  }
  incr chain
}
close $report

global_connect
