# INPUTS
# A final DEF, changed in place unless a second argument names the copy
if { $argc < 1 } {
  puts stderr "usage: tclsh jog_into_notch.tcl FINAL_DEF \[OUTPUT_DEF\]"
  exit 1
}
set def_file [lindex $argv 0]
set output_file [expr { $argc > 1 ? [lindex $argv 1] : $def_file }]
set port {lane_data0[10]}
set depth 72

# NOTCH FACE AND PIN
# The pin stands on the notch's north face, so a wire from its foot down by
# two M3 tracks lies in the notch, on the pin's own net.
set input [open $def_file r]
set notch_y ""
set pin_x ""
set pin_layer ""
set in_pin 0
while { [gets $input line] >= 0 } {
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2] } {
    set notch_y [expr { $y1 + ($y2 - $y1) / 2 }]
  }
  if { [string first "- $port + NET" [string trimleft $line]] == 0 } {
    set in_pin 1
  }
  if { $in_pin && [regexp {\+ LAYER (\S+) } $line -> layer] } {
    set pin_layer $layer
  }
  if { $in_pin && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> pin_x pin_y] } {
    break
  }
}
close $input
if { $notch_y eq "" || $pin_x eq "" || $pin_layer eq "" } {
  puts stderr "no die area or no pin $port in $def_file"
  exit 1
}

# JOG
# Written after the net's first routing statement, which may end the net
set input [open $def_file r]
set output [open $output_file.tmp w]
set planted 0
set in_net 0
while { [gets $input line] >= 0 } {
  if { [string first "- $port ( PIN $port )" [string trimleft $line]] == 0 } {
    set in_net 1
  }
  if { $in_net && [regexp {^(\s+)\+ ROUTED } $line -> indent] } {
    set last [regexp {\s*;\s*$} $line]
    set jog "${indent}NEW $pin_layer ( $pin_x $notch_y ) ( * [expr { $notch_y - $depth }] )"
    if { $last } {
      set line [regsub {\s*;\s*$} $line ""]
      append jog " ;"
    }
    puts $output $line
    puts $output $jog
    puts "planted: [string trim $jog] on net $port"
    incr planted
    set in_net 0
    continue
  }
  puts $output $line
}
close $input
close $output

if { $planted != 1 } {
  file delete $output_file.tmp
  puts stderr "no routing of net $port in $def_file"
  exit 1
}
file rename -force $output_file.tmp $output_file
