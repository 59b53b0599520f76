# Returns the port that clocks an instance pin, traced back through buffers,
# inverters and clock gates, or an empty string if the trace ends elsewhere.
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }

    # Clock input of a gate, else the only input of a buffer or inverter
    set inputs {}
    set clock_input ""
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
        if { [[$term getMTerm] getSigType] == "CLOCK" } {
          set clock_input $term
        }
      }
    }
    if { $clock_input == "" && [llength $inputs] == 1 } {
      set clock_input [lindex $inputs 0]
    }
    if { $clock_input == "" } {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Returns the edge, west or east, that holds a placed macro's signal pins.
# The kit's macros have every signal pin on one long edge.
proc pin_edge { inst } {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box xMin] < [$master getWidth] / 2 } {
      incr west
    } else {
      incr east
    }
  }
  set edge [expr { $west > $east ? "west" : "east" }]
  if { [$inst getOrient] in {MY R180} } {
    set edge [expr { $edge == "west" ? "east" : "west" }]
  }
  return $edge
}
