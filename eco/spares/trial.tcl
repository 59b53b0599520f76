# METAL-ONLY TRIAL (not released)
# On a copy of release 1.2's final database, one spare inverter and one spare
# flop are wired into a small change by metal and vias alone: the flop
# registers the inverted value of a configuration bit, on the bit's own
# clock. No cell is added, moved or removed, and the fill stays; only pins
# change nets, and the nets they leave or join are routed again.
source [file join [file dirname [info script]] route_args.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_START_ODB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set report [open $::env(TRIAL_REPORT) w]

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

# THE BIT AND THE NEAREST CLUSTER
# The bit is named by its register in the RTL: the flop's name without the
# DEF's escapes is that name, or that name and a suffix after a '$'.
set bit ""
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  set length [string length $::env(TRIAL_BIT)]
  if { [string first $::env(TRIAL_BIT) $name] == 0 && ([string length $name] == $length || [string index $name $length] eq "\$") } {
    set bit $inst
  }
}
if { $bit eq "" } {
  error "no register $::env(TRIAL_BIT)"
}
set bit_box [$bit getBBox]
set bit_x [expr { ([$bit_box xMin] + [$bit_box xMax]) / 2 }]
set bit_y [expr { ([$bit_box yMin] + [$bit_box yMax]) / 2 }]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_c([0-9]+)_sdfhx1_0$} [$inst getName] -> cluster] } {
    continue
  }
  set box [$inst getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $bit_x) + abs(([$box yMin] + [$box yMax]) / 2 - $bit_y) }]
  if { $best eq "" || $distance < $best_distance } {
    set best $cluster
    set best_distance $distance
  }
}
if { $best eq "" } {
  error "no spare flop in the layout"
}
set flop [find_inst $block "spare_c${best}_sdfhx1_0"]
set inverter [find_inst $block "spare_c${best}_invx2_0"]
set tie_net [$block findNet "spare_c${best}_tie_lo"]
set bit_net [[$bit findITerm QN] getNet]
set clock_net [[$bit findITerm CLK] getNet]
puts $report "bit: [$bit getName], output net [$bit_net getName], clock net [$clock_net getName]"
puts $report "cluster $best, [expr { $best_distance / 1000.0 }] um from the bit"

# THE CHANGE, IN METAL
# The inverter's input leaves the tie net for the bit's output, the flop's
# data input takes the inverter's output on a new net, and the flop's clock
# leaves the tie net for the bit's clock net. Scan enable and scan input stay
# tied low, and the flop's output stays unconnected.
global_route -start_incremental
set inverted [odb::dbNet_create $block trial_bit_inverted]
$inverted setSigType SIGNAL
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $bit_net
[$inverter findITerm Y] connect $inverted
[$flop findITerm D] disconnect
[$flop findITerm D] connect $inverted
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
foreach net [list $tie_net $bit_net $clock_net] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [$tie_net getName] [$bit_net getName] [$clock_net getName] [$inverted getName]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt

detailed_route {*}[spares_route_args $::env(REPORTS_DIR)/trial_route_drc.rpt]
close $report

write_db $::env(TRIAL_ODB)
