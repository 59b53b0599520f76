# Run as: laypnr -exit -no_init update_netlist_probe.tcl, from a folder under build/
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db ../flow/results/asap7/jst/base/6_final.odb

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set stitched_before 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if { $scan_in != "NULL" && [$scan_in getNet] != "NULL" } {
    incr stitched_before
  }
}

set changed [update_netlist ../synth/jst.v]
puts "update_netlist returned $changed"

set stitched_after 0
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if { $scan_in != "NULL" } {
    incr scan_flops
    if { [$scan_in getNet] != "NULL" } {
      incr stitched_after
    }
  }
}
puts "insts before $before after [llength [$block getInsts]]; SI connected before $stitched_before after $stitched_after; SDFH after $scan_flops"
