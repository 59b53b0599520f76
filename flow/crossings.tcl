source [file join [file dirname [info script]] queries.tcl]

# Returns the flops on other clocks that reach a flop's D pin through logic.
proc launch_flops { flop } {
  set own_clock [clock_source [$flop findITerm CLK]]
  set found {}
  set seen [dict create]
  set nets [list [[$flop findITerm D] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if { ![$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" } {
        if { [clock_source $clock_pin] ne $own_clock } {
          lappend found $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# SYNCHRONIZERS BY INSTANCE
set block [ord::get_db_block]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\.sync_first(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> synchronizer] } {
    dict lappend synchronizers $synchronizer $inst
  }
}

# GRAY POINTER BUSES
# The multi-bit synchronizers carry the Gray pointers. Each first stage is put
# on its launch flop, and detailed placement then gives it the nearest free
# site, so the bus stays a few microns long and its bits alike.
set buses 0
dict for {synchronizer flops} $synchronizers {
  if { [llength $flops] < 2 } {
    continue
  }
  foreach flop $flops {
    set launch [launch_flops $flop]
    if { [llength $launch] != 1 } {
      error "[$flop getName] is fed from [llength $launch] flops on other clocks"
    }
    $flop setLocation {*}[[lindex $launch 0] getLocation]
  }
  incr buses
  puts "Crossings: $synchronizer, [llength $flops] first stages put on their launch flops"
}
if { $buses != 8 } {
  error "found $buses Gray pointer buses, expected 8"
}
