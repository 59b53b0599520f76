source [file join [file dirname [info script]] kit.tcl]

# OUTPUT
open_report $::env(REPORT_FILE)

# LAYOUT
set def_file $::env(DEF_FILE)
if { ![file readable $def_file] } {
  fail "cannot read $def_file"
  exit 1
}
read_kit_lefs
if { [catch { read_def $def_file } message] } {
  fail "cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "no design in $def_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr { [$die xMin] + [$die dx] / 2 }]
set notch_y [expr { [$die yMin] + [$die dy] / 2 }]
report [format "Notch: (%.3f %.3f) to (%.3f %.3f) um in %s" [expr { [$die xMin] / double($dbu) }] \
  [expr { [$die yMin] / double($dbu) }] [expr { $notch_x / double($dbu) }] \
  [expr { $notch_y / double($dbu) }] $def_file]

# A shape is in the notch where it covers some of its area. Shapes that end
# on a face, as the lane pins do, are not.
set found [dict create]
proc check_box { layer owner kind x1 y1 x2 y2 } {
  set die $::die
  if { $x1 >= $::notch_x || $y1 >= $::notch_y || $x2 <= [$die xMin] || $y2 <= [$die yMin] } {
    return
  }
  set scale [expr { double($::dbu) }]
  fail [format "%s %s: %s (%.3f %.3f) to (%.3f %.3f) um lies in the notch" $layer $owner $kind \
    [expr { $x1 / $scale }] [expr { $y1 / $scale }] [expr { $x2 / $scale }] [expr { $y2 / $scale }]]
  dict incr ::found $layer
}

proc check_via { via x y owner } {
  foreach box [$via getBoxes] {
    check_box [[$box getTechLayer] getName] $owner "via [$via getName]" \
      [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
  }
}

# SIGNAL WIRING
# Each path is decoded into its segments, vias and patches. A segment end
# reaches half the wire width past its point unless the point gives its own
# extension.
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach opcode {PATH JUNCTION SHORT VWIRE RULE POINT POINT_EXT TECH_VIA VIA RECT ITERM BTERM END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
}
# The decoder's getRect wants output arguments that Tcl cannot pass, so the
# offsets of a net's patches are read from the wire's own data (opcode 14, RECT,
# and three operands), in the order that the decoder meets them.
proc wire_patches { wire } {
  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
    }
  }
  return $patches
}

set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr wired
  set name [$net getName]

  set patches {}
  set patches_read 0
  $decoder begin $wire
  set previous {}
  while { 1 } {
    set opcode [dict get $opcodes [$decoder next]]
    switch $opcode {
      END_DECODE {
        break
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        if { $opcode == "POINT" } {
          lassign [$decoder getPoint] x y
          set extension [expr { $width / 2 }]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if { $previous != {} } {
          lassign $previous px py pextension
          set half [expr { $width / 2 }]
          if { $px == $x } {
            lassign [lsort -integer -index 0 [list [list $py $pextension] [list $y $extension]]] low high
            check_box [$layer getName] $name wire [expr { $x - $half }] \
              [expr { [lindex $low 0] - [lindex $low 1] }] [expr { $x + $half }] \
              [expr { [lindex $high 0] + [lindex $high 1] }]
          } else {
            lassign [lsort -integer -index 0 [list [list $px $pextension] [list $x $extension]]] low high
            check_box [$layer getName] $name wire [expr { [lindex $low 0] - [lindex $low 1] }] \
              [expr { $y - $half }] [expr { [lindex $high 0] + [lindex $high 1] }] [expr { $y + $half }]
          }
        }
        set previous [list $x $y $extension]
      }
      TECH_VIA - VIA {
        set via [expr { $opcode == "VIA" ? [$decoder getVia] : [$decoder getTechVia] }]
        lassign $previous x y
        check_via $via $x $y $name
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous [list $x $y [expr { $width / 2 }]]
      }
      RECT {
        if { !$patches_read } {
          set patches [wire_patches $wire]
          set patches_read 1
        }
        if { [llength $patches] == 0 } {
          fail "$name: a patch of the wire could not be read"
          continue
        }
        set patches [lassign $patches patch]
        lassign $patch dx1 dy1 dx2 dy2
        lassign $previous x y
        check_box [$layer getName] $name patch [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
          [expr { $x + $dx2 }] [expr { $y + $dy2 }]
      }
    }
  }
  if { [llength $patches] > 0 } {
    fail "$name: [llength $patches] patches of the wire were not placed"
  }
}

# SPECIAL WIRING
set special 0
foreach net [$block getNets] {
  set swires [$net getSWires]
  if { [llength $swires] > 0 } {
    incr special
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        check_via $via {*}[$box getViaXY] [$net getName]
      } else {
        check_box [[$box getTechLayer] getName] [$net getName] "special wire" \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# A DEF without routing or power grid is not a final layout.
if { $wired == 0 || $special == 0 } {
  fail "$wired routed nets and $special special nets in $def_file"
}

# INSTANCES, PINS AND FILL
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  check_box instance [$inst getName] "cell [[$inst getMaster] getName]" \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box [[$box getTechLayer] getName] [$bterm getName] pin \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getBBox]
  check_box [[$fill getTechLayer] getName] fill "fill shape" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SUMMARY
set shapes 0
set layers {}
foreach layer [lsort [dict keys $found]] {
  incr shapes [dict get $found $layer]
  lappend layers "[dict get $found $layer] on $layer"
}
report "Notch check: $wired routed nets, $special special nets and [llength [$block getInsts]] instances read"
if { $::failures > 0 } {
  set summary "$shapes shapes in the notch"
  if { $shapes > 0 } {
    append summary " ([join $layers {, }])"
  }
  report "Notch check failed: $summary, [expr { $::failures - $shapes }] other faults"
  close $::report_stream
  exit 1
}
report "Notch check passed: no shape of the block in the notch"
close $::report_stream
