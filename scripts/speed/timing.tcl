source [file join [file dirname [info script]] .. kit.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT_DIR)
file mkdir $output

# DESIGN AND CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, so the tree
# is taken as built, and the parasitics are read before the constraints so
# that the reference register is chosen on extracted arrivals. They are read
# again afterwards, because a load set later is timed wrongly until then.
read_kit_lefs
read_kit_liberty $corner
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set jst_core_period $::env(CORE_PERIOD)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# NAMES
# A register's key is its instance name without bit indices and the
# synthesis suffix, so that the bits of one register form one class.
proc register_key { object } {
  set name [get_full_name $object]
  if { [get_property $object is_port] } {
    return [regsub {\[[0-9]+\]$} $name ""]
  }
  instance_key [regsub {/[^/]+$} $name ""]
}

proc instance_key { name } {
  set name [regsub {\$_.*$} $name ""]
  set name [regsub -all {\[[0-9]+\]} $name {[*]}]
  regsub {(\[\*\])+$} $name ""
}

proc tsv { stream fields } {
  puts $stream [join $fields "\t"]
}

# The clock pin of an instance that carries the given clock
proc clock_pin { instance clock } {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    foreach found [get_property $pin clocks] {
      if { [get_name $found] eq $clock } {
        return $pin
      }
    }
  }
  return ""
}

proc is_slvt { master } {
  string match "*_ASAP7_75t_SL" $master
}

# PATH FIGURES
# One row a path: the launch clock's insertion at the start register, its
# clock-to-output, and the cells and wires up to the endpoint. Consecutive
# points on one instance are a cell arc, and any other step is a wire.
set path_columns {start end start_key end_key start_clock end_clock slack arrival required
  launch_insertion capture_insertion clock_to_output cells logic_cells slvt_cells carry_cells
  cell_delay wire_delay carry_delay}

proc path_row { path } {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set start_clock [expr { $start_clock eq "" ? "" : [get_name $start_clock] }]
  set end_clock [get_property $path endpoint_clock]
  set end_clock [expr { $end_clock eq "" ? "" : [get_name $end_clock] }]

  set launch ""
  set clock_to_output ""
  if { ![get_property $start_pin is_port] && $start_clock ne "" } {
    set pin [clock_pin [get_property $start_pin instance] $start_clock]
    if { $pin ne "" } {
      set launch [get_property $pin arrival_max_rise]
      set clock_to_output [expr { [get_property [lindex $points 0] arrival] - $launch }]
    }
  }
  set capture ""
  set capture_pin [get_property $path endpoint_clock_pin]
  if { $capture_pin ne "" } {
    set capture [get_property $capture_pin arrival_min_rise]
  }

  set cell_delay 0.0
  set wire_delay 0.0
  set carry_delay 0.0
  set cells {}
  set previous ""
  set previous_instance ""
  foreach point $points {
    set pin [get_property $point pin]
    set instance [expr { [get_property $pin is_port] ? "" : [get_property $pin instance] }]
    set arrival [get_property $point arrival]
    if { $previous ne "" } {
      set step [expr { $arrival - $previous }]
      if { $instance ne "" && $instance eq $previous_instance } {
        set cell_delay [expr { $cell_delay + $step }]
        if { [regexp {^(FA|HA|MAJ)} [get_property $instance ref_name]] } {
          set carry_delay [expr { $carry_delay + $step }]
        }
        if { [lsearch -exact $cells $instance] < 0 } {
          lappend cells $instance
        }
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    set previous $arrival
    set previous_instance $instance
  }

  set logic 0
  set slvt 0
  set carry 0
  foreach instance $cells {
    set master [get_property $instance ref_name]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      incr logic
    }
    if { [is_slvt $master] } {
      incr slvt
    }
    if { [regexp {^(FA|HA|MAJ)} $master] } {
      incr carry
    }
  }
  list [get_full_name $start_pin] [get_full_name $end_pin] [register_key $start_pin] [register_key $end_pin] \
    $start_clock $end_clock [get_property $path slack] [get_property $path arrival] [get_property $path required] \
    $launch $capture $clock_to_output [llength $cells] $logic $slvt $carry \
    $cell_delay $wire_delay $carry_delay
}

# The standard cells of a path, the start register included
proc path_cells { path } {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] } {
      set instance [get_property $pin instance]
      if { [regexp {_ASAP7_75t_} [get_property $instance ref_name]] } {
        lappend found $instance
      }
    }
  }
  lsort -unique $found
}

proc failing_paths { side } {
  find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1
}

# ENDPOINTS
# Every endpoint's worst path in each path group, late and early
proc write_endpoints { side file } {
  with_output_to_variable text {
    report_checks -path_delay $side -format end -endpoint_path_count 1 -group_path_count 1000000 -digits 3
  }
  set stream [open $file w]
  tsv $stream {group endpoint slack}
  set group ""
  foreach line [split $text \n] {
    if { [regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group] } {
      continue
    }
    if { [regexp {^(\S+) .* (-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack] } {
      tsv $stream [list $group $endpoint $slack]
    }
  }
  close $stream
}

set stream [open $output/clocks.tsv w]
tsv $stream {clock period}
foreach clock [all_clocks] {
  tsv $stream [list [get_name $clock] [get_property $clock period]]
}
close $stream

write_endpoints max $output/endpoints_max.tsv
write_endpoints min $output/endpoints_min.tsv

# FAILING PATHS
# The worst path to every failing endpoint, and the full report of the worst
# one of each class (start register to end register)
set stream [open $output/failing_max.tsv w]
tsv $stream $path_columns
set worst [dict create]
foreach path [failing_paths max] {
  set row [path_row $path]
  tsv $stream $row
  set class [list [lindex $row 2] [lindex $row 3]]
  if { ![dict exists $worst $class] || [get_property $path slack] < [get_property [dict get $worst $class] slack] } {
    dict set worst $class $path
  }
}
close $stream

proc report_path { path } {
  set start [get_property [lindex [get_property $path points] 0] pin]
  set from [expr { [get_property $start is_port] ? $start : [get_property $start instance] }]
  report_checks -path_delay max -from $from -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# The terms of the required time, from the path's own report: the capture
# clock's latency at the capture or reference register, uncertainty,
# pessimism removal, setup time and external delay
set term_columns {capture_latency uncertainty pessimism setup external}

proc path_terms { text } {
  set terms [dict create capture_latency "" uncertainty "" pessimism "" setup "" external ""]
  set required 0
  set edge ""
  set latest ""
  foreach line [split $text \n] {
    if { [string match "*data arrival time*" $line] } {
      set required 1
      continue
    }
    if { !$required || ![regexp {^\s*((?:-?[0-9.]+\s+)+)(.*)$} $line -> numbers description] } {
      continue
    }
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    switch -glob -- $description {
      "clock * (rise edge)" { set edge $time }
      "clock uncertainty" { dict set terms uncertainty [expr { -$delay }] }
      "clock reconvergence pessimism" { dict set terms pessimism $delay }
      "library setup time" { dict set terms setup [expr { -$delay }] }
      "output external delay" { dict set terms external [expr { -$delay }] }
      "data required time" { break }
      "clock source latency" -
      "max_delay" {}
      default { set latest $time }
    }
  }
  if { $edge ne "" && $latest ne "" } {
    dict set terms capture_latency [expr { $latest - $edge }]
  }
  dict values $terms
}

set stream [open $output/classes.tsv w]
tsv $stream [concat $path_columns $term_columns]
set reports [open $output/class_paths.txt w]
dict for {class path} $worst {
  with_output_to_variable text { report_path $path }
  tsv $stream [concat [path_row $path] [path_terms $text]]
  puts $reports $text
}
close $stream
close $reports

if { $mode ne "func" } {
  exit
}

# PORT PATHS
# Each trigger output and lane input on its worst path. The output registers
# join the neighbouring stages below.
set stream [open $output/ports.tsv w]
tsv $stream [concat port $path_columns $term_columns]
set reports [open $output/port_paths.txt w]
set output_registers {}
foreach port [get_ports {trig_valid trig_event* lane_data*}] {
  set direction [get_property $port direction]
  if { $direction eq "output" } {
    set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -from $port -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    tsv $stream [list [get_full_name $port] untimed]
    continue
  }
  set path [lindex $paths 0]
  with_output_to_variable text { report_path $path }
  tsv $stream [concat [list [get_full_name $port]] [path_row $path] [path_terms $text]]
  if { $direction eq "output" } {
    lappend output_registers [get_property [get_property [lindex [get_property $path points] 0] pin] instance]
  }
  if { [get_full_name $port] in {trig_valid trig_event[0] lane_data0[0] lane_data1[0] lane_data2[0] lane_data3[0]} } {
    puts $reports $text
  }
}
close $stream
close $reports

# MACRO PATHS
# The worst path out of each macro (its access time is the clock-to-output)
# and into it, with the setup time that its view asks
set stream [open $output/macros.tsv w]
tsv $stream [concat macro master direction $path_columns $term_columns]
set reports [open $output/macro_paths.txt w]
set macros [concat {*}[lmap name $kit_macros { get_cells -filter "ref_name == $name" * }]]
foreach macro $macros {
  foreach direction {out in} {
    if { $direction eq "out" } {
      set paths [find_timing_paths -path_delay max -from $macro -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -to $macro -group_path_count 1 -endpoint_path_count 1]
    }
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex [lsort -command {apply {{a b} {
      expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }
    }}} $paths] 0]
    with_output_to_variable text { report_path $path }
    tsv $stream [concat [list [get_full_name $macro] [get_property $macro ref_name] $direction] [path_row $path] [path_terms $text]]
    puts $reports $text
  }
}
close $stream
close $reports

# NEIGHBOURING STAGES
# For each register on a failing path, the worst slack of the stage before it
# (into its data pins) and of the stage after it (out of it). Retiming and
# useful skew can only move slack between neighbouring stages.
proc data_inputs { instance } {
  set found {}
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if { [get_property $pin is_register_clock] } {
      continue
    }
    if { [lindex [split [get_full_name $pin] /] end] in {SI SE} } {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc worst_slack { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set registers [dict create]
foreach path [failing_paths max] {
  set start [get_property [lindex [get_property $path points] 0] pin]
  if { ![get_property $start is_port] } {
    dict set registers [get_full_name [get_property $start instance]] [get_property $start instance]
  }
  set end [get_property $path endpoint]
  if { ![get_property $end is_port] } {
    dict set registers [get_full_name [get_property $end instance]] [get_property $end instance]
  }
}
foreach instance $output_registers {
  dict set registers [get_full_name $instance] $instance
}

set stream [open $output/neighbours.tsv w]
tsv $stream {register before after}
dict for {name instance} $registers {
  set inputs [data_inputs $instance]
  set before [expr { [llength $inputs] ? [worst_slack [find_timing_paths -path_delay max -to $inputs -group_path_count 1]] : "" }]
  set after [worst_slack [find_timing_paths -path_delay max -from $instance -group_path_count 1]]
  tsv $stream [list $name $before $after]
}
close $stream

# OWN LOOPS
# A register that feeds itself within the cycle keeps that path whatever is
# retimed or skewed around it, so the loop of each failing end register is
# timed on its own.
set by_key [dict create]
foreach instance [concat [all_registers -cells] $macros] {
  dict lappend by_key [instance_key [get_full_name $instance]] $instance
}
set loop_keys [lsort -unique [lmap class [dict keys $worst] { lindex $class 1 }]]

proc write_loops { file } {
  set stream [open $file w]
  tsv $stream {register registers loop}
  foreach key $::loop_keys {
    if { ![dict exists $::by_key $key] } {
      continue
    }
    set instances [lsort -unique [dict get $::by_key $key]]
    set inputs [concat {*}[lmap instance $instances { data_inputs $instance }]]
    set loop [worst_slack [find_timing_paths -path_delay max -from $instances -to $inputs -group_path_count 1]]
    tsv $stream [list $key [llength $instances] $loop]
  }
  close $stream
}

write_loops $output/loops.tsv

# SLVT EXCHANGE
# A what-if on the session alone: the standard cells of every failing path
# go to their SLVT twin, with the footprint and wires unchanged, round by
# round until nothing fails or nothing is left to exchange (30 rounds at
# most). The slow corner writes the list, and the other corners read it to
# see hold.
set standard 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr standard
    if { [is_slvt $master] } {
      incr slvt
    }
  }
}

proc summary { side } {
  set paths [failing_paths $side]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  set worst [worst_slack [find_timing_paths -path_delay $side -group_path_count 1]]
  list $worst $total [llength $paths]
}

set swap_file $::env(SLVT_SWAP)
set stream [open $output/slvt.tsv w]
tsv $stream {round exchanged setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing standard slvt}
tsv $stream [concat 0 0 [summary max] [summary min] $standard $slvt]
set exchanged {}
if { $corner eq "slow" } {
  for { set round 1 } { $round <= 30 } { incr round } {
    set paths [failing_paths max]
    if { [llength $paths] == 0 } {
      break
    }
    set count 0
    foreach path $paths {
      foreach instance [path_cells $path] {
        set master [get_property $instance ref_name]
        set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        if { $twin ne $master && [llength [get_lib_cells -quiet */$twin]] } {
          replace_cell $instance $twin
          lappend exchanged [list [get_full_name $instance] $master $twin]
          incr count
        }
      }
    }
    if { $count == 0 } {
      break
    }
    tsv $stream [concat $round [llength $exchanged] [summary max] [summary min] $standard [expr { $slvt + [llength $exchanged] }]]
  }
  set list [open $swap_file w]
  foreach entry $exchanged {
    tsv $list $entry
  }
  close $list

  set left [open $output/failing_max_slvt.tsv w]
  tsv $left $path_columns
  foreach path [failing_paths max] {
    tsv $left [path_row $path]
  }
  close $left
  write_loops $output/loops_slvt.tsv
} elseif { [file exists $swap_file] } {
  set instances [dict create]
  foreach instance [get_cells *] {
    dict set instances [get_full_name $instance] $instance
  }
  set list [open $swap_file]
  foreach line [split [string trim [read $list]] \n] {
    if { $line eq "" } {
      continue
    }
    lassign [split $line \t] name master twin
    replace_cell [dict get $instances $name] $twin
    lappend exchanged $name
  }
  close $list
  tsv $stream [concat all [llength $exchanged] [summary max] [summary min] $standard [expr { $slvt + [llength $exchanged] }]]
}
close $stream
if { [llength $exchanged] } {
  write_endpoints min $output/endpoints_min_slvt.tsv
}
