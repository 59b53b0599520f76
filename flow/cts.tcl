# LANE ZONES
# The lane regions steer global placement only. The tree, repair and hold
# buffers come later and may sit anywhere, and a region left in the database
# would also bind them, so the regions and their groups are removed here.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at about 51 ohm/um, while the trunks run
# on M5 at 19, so the tree is sized from M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on their nets, the macros would get a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree once it stands (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { ![get_property [lindex [get_lib_pins */[$master getName]/$pin] 0] is_clock] } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
