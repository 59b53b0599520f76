# INPUTS
# The final DEF of release 1.0, or another layout's given as the first
# argument. A second argument names that layout's extracted SPEF: the nets of
# the moved flop then leave it, since their wires still end at the old place,
# and a report that estimates the nets missing from the SPEF estimates them
# from the new placement.
set def_file build/flow/results/asap7/jst/base/6_final.def
if { $argc > 0 } {
  set def_file [lindex $argv 0]
}
set spef_file ""
if { $argc > 1 } {
  set spef_file [lindex $argv 1]
}
set launch {lanes\[1\].lane_rx.wptr_gray\[2\]}
set sites_from_end 40

# TOP ROW
# The east end of the highest row is in the north-east corner of the L, far
# from the bend where every Gray bus is placed.
set input [open $def_file r]
set top_y ""
while { [gets $input line] >= 0 } {
  if { [regexp {^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> x y orient count step] } {
    set end_x [expr { $x + ($count - $sites_from_end) * $step }]
    if { $top_y eq "" || $y > $top_y || ($y == $top_y && $end_x > $target_x) } {
      set top_y $y
      set target_x $end_x
      set target_orient $orient
    }
  }
  if { [string match "COMPONENTS *" $line] } {
    break
  }
}
close $input
if { $top_y eq "" } {
  puts stderr "no ROW statement in $def_file"
  exit 1
}

# MOVE
set input [open $def_file r]
set output [open $def_file.moved w]
set moved 0
set in_components 0
while { [gets $input line] >= 0 } {
  if { [string match "COMPONENTS *" $line] } {
    set in_components 1
  } elseif { [string match "END COMPONENTS*" $line] } {
    set in_components 0
  } elseif { $in_components && [string first "- $launch" [string trimleft $line]] == 0 } {
    set placed {\+ PLACED \( -?\d+ -?\d+ \) \S+}
    if { ![regexp $placed $line] } {
      puts stderr "component without a placement: $line"
      exit 1
    }
    set moved_name [lindex [string trim $line] 1]
    regsub $placed $line "+ PLACED ( $target_x $top_y ) $target_orient" line
    puts "moved: [string trim $line]"
    incr moved
  }
  puts $output $line
}
close $input
close $output

if { $moved != 1 } {
  file delete $def_file.moved
  puts stderr "$moved components match $launch in $def_file, not 1"
  exit 1
}
file rename -force $def_file.moved $def_file

# NETS OF THE MOVED FLOP
# The SPEF names the flop in its name map, with escapes of its own. Each D_NET
# whose connections hold a pin of that flop is left out.
if { $spef_file eq "" } {
  exit 0
}
set flop [string map {\\ {}} $moved_name]
set input [open $spef_file r]
set output [open $spef_file.stripped w]
set index ""
set in_net 0
set dropped 0
while { [gets $input line] >= 0 } {
  if { $in_net } {
    lappend net $line
    if { $line eq "*END" } {
      if { $index ne "" && [regexp "\\*I \\*$index:" [join $net \n]] } {
        incr dropped
      } else {
        puts $output [join $net \n]
      }
      set in_net 0
    }
    continue
  }
  if { [string match "*D_NET *" $line] } {
    set in_net 1
    set net [list $line]
    continue
  }
  if { [regexp {^\*(\d+) (\S+)$} $line -> number name]
       && [string map {\\ {}} $name] eq $flop } {
    if { $index ne "" } {
      puts stderr "more than one name in $spef_file is $flop"
      exit 1
    }
    set index $number
  }
  puts $output $line
}
close $input
close $output

if { $index eq "" || $dropped == 0 || $in_net } {
  file delete $spef_file.stripped
  puts stderr "no net of $flop left $spef_file (name index '$index', $dropped nets, unended net $in_net)"
  exit 1
}
file rename -force $spef_file.stripped $spef_file
puts "left out of [file tail $spef_file]: $dropped nets of $flop (name *$index)"
