# One corner and one mode a session: with both corners loaded, the fast view
# takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set views $::env(VIEW_DIR)
set spef $views/$::env(DESIGN_NAME)_$::env(CORNERS).spef
write_spef $spef
read_spef $spef

# Writes the abstract: every pin shape where it lies, and every routing
# layer up to the top signal layer blocked over the L alone. The kit defines no
# OVERLAP layer, so the notch is told by the blockages, and the parent must let
# the PHY into the bounding box there.
proc write_lef_abstract { file } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr { [$die dx] / double($dbu) }]
  set height [expr { [$die dy] / double($dbu) }]
  set stream [open $file w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $stream "MACRO [$block getName]\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $stream "  FOREIGN [$block getName] 0 0 ;\n  SIZE $width BY $height ;"
  foreach bterm [$block getBTerms] {
    set use [string map {CLOCK SIGNAL} [$bterm getSigType]]
    puts $stream "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $stream "    PORT"
      foreach box [$bpin getBoxes] {
        puts $stream [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" \
          [[$box getTechLayer] getName] [expr { [$box xMin] / double($dbu) }] \
          [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
          [expr { [$box yMax] / double($dbu) }]]
      }
      puts $stream "    END"
    }
    puts $stream "  END [$bterm getName]"
  }
  puts $stream "  OBS"
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > $top } {
      continue
    }
    puts $stream "    LAYER [$layer getName] ;"
    puts $stream [format "      RECT 0 %.3f %.3f %.3f ;" [expr { $height / 2 }] $width $height]
    puts $stream [format "      RECT %.3f 0 %.3f %.3f ;" [expr { $width / 2 }] $width [expr { $height / 2 }]]
  }
  puts $stream "  END\nEND [$block getName]\n\nEND LIBRARY"
  close $stream
}

# VIEWS
foreach view $::env(VIEW_KINDS) {
  switch $view {
    liberty {
      set_clock_latency -source 0 [all_clocks]
      write_timing_model $views/$::env(DESIGN_NAME)_$::env(CORNERS).lib
    }
    sdc {
      write_sdc $views/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
    }
    lef {
      write_lef_abstract $views/$::env(DESIGN_NAME).lef
    }
  }
}
