# SINGLE-SHOT TRIGGER: PIN EDITS
# Applies the pin edits of eco/single/map.py to release 1.2's final database.
# No cell is added, moved or removed. The wires of every net whose pins
# changed are taken out here; the routing session starts them from their old
# wires again, and stage 3 draws its result back.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SINGLE_START_ODB)

set block [ord::get_db_block]
set report [open $::env(SINGLE_REPORT) w]

proc lookup { kind name } {
  set object [$::block find$kind $name]
  if { $object == "NULL" } {
    error "no [string tolower $kind] $name"
  }
  return $object
}

# EDITS
set stream [open $::env(SINGLE_EDITS)]
set count 0
while { [gets $stream line] >= 0 } {
  if { [string index $line 0] eq "#" } {
    continue
  }
  set words [split $line "\t"]
  switch [lindex $words 0] {
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      $net setSigType SIGNAL
    }
    disconnect {
      [[lookup Inst [lindex $words 1]] findITerm [lindex $words 2]] disconnect
    }
    connect {
      set pin [[lookup Inst [lindex $words 1]] findITerm [lindex $words 2]]
      if { [$pin getNet] != "NULL" } {
        error "[lindex $words 1]/[lindex $words 2] is still on [[$pin getNet] getName]"
      }
      $pin connect [lookup Net [lindex $words 3]]
    }
    default {
      error "unread edit '$line'"
    }
  }
  incr count
}
close $stream
puts $report "edits: $count"

# WIRES
set stream [open $::env(SINGLE_NETS)]
set cleared 0
while { [gets $stream name] >= 0 } {
  set net [lookup Net $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $stream
puts $report "nets whose wires were taken out: $cleared"
close $report

write_db $::env(SINGLE_ODB)
