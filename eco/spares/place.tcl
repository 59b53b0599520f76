# SPARE CELLS: PLACEMENT AND TIE NETS
# Puts the spare clusters of eco/spares/plan.py into release 1.1's routed
# layout. The fill under each spare goes, every cell of release 1.1 stays where
# it is, and each cluster's inputs are tied low through its tie-low cell.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SPARES_START_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(SPARES_REPORT) w]

proc read_lines { path } {
  set lines {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { $line ne "" && [string index $line 0] ne "#" } {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# FILL UNDER THE SPARES
set removed 0
foreach name [read_lines $::env(SPARES_FILL)] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "fill cell $name is not in the layout"
  }
  if { ![string match "FILLER*" [[$inst getMaster] getName]] && ![string match "DECAP*" [[$inst getMaster] getName]] } {
    error "$name is not a fill cell"
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts $report "fill cells removed: $removed"

# SPARES
set clusters [dict create]
set placed 0
foreach line [read_lines $::env(SPARES_PLACEMENT)] {
  lassign [split $line "\t"] cluster name master x y orient
  set lib_master [$db findMaster $master]
  if { $lib_master == "NULL" } {
    error "no master $master"
  }
  if { [$block findInst $name] != "NULL" } {
    error "$name is already in the layout"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  # the plan gives the row's orientation in DEF terms
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend clusters $cluster $inst
  incr placed
}
puts $report "spare and tie cells placed: $placed in [dict size $clusters] clusters"

# TIE NETS
# In each cluster the tie-low cell drives every input of every spare. The
# tie-high cell and every spare output stay unconnected.
set tied 0
dict for {cluster insts} $clusters {
  set tie_low ""
  foreach inst $insts {
    if { [string match "TIELO*" [[$inst getMaster] getName]] } {
      set tie_low $inst
    }
  }
  if { $tie_low eq "" } {
    error "cluster $cluster has no tie-low cell"
  }
  set net [odb::dbNet_create $block [format "spare_c%02d_tie_lo" $cluster]]
  $net setSigType SIGNAL
  foreach mterm [[$tie_low getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      [$tie_low findITerm [$mterm getName]] connect $net
    }
  }
  foreach inst $insts {
    if { [string match "TIE*" [[$inst getMaster] getName]] } {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
        [$inst findITerm [$mterm getName]] connect $net
        incr tied
      }
    }
  }
}
puts $report "spare inputs tied: $tied"

global_connect
check_placement -verbose
close $report
write_db $::env(SPARES_ODB)
