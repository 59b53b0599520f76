# SCAN SWAP
# Every flop becomes its scan twin, with SE on scan_en. DFFHQN and SDFH both
# drive QN, so the function keeps its polarity. Flops without a twin stop the
# flow, because every functional flop must be a scan flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix] } {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "Scan swap: $swapped flops replaced by SDFH"
