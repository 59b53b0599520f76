lassign $argv out_dir top sdc libs
set sources [lrange $argv 4 end]

# LIBRARIES
foreach lib $libs {
    read_liberty $lib
}

# CELLS
# Every flop becomes an SDFH after the floorplan, so flops without a scan twin are barred.
# The fractional sizes are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
set_thread_count 4
read_rtl -top $top {*}$sources

# Registers keep their names and polarity, so that equivalence and sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders, so that every cell carries its unit's path
set_keep_hierarchy -in_place {jst_lane_rx jst_ingress jst_lin jst_ddj jst_pj jst_limit jst_ring_stop jst_cfg_regs}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# CELLS BY UNIT
# Kept units carry their instance path before a slash, the macros and the top's glue do not.
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        set unit macros
    } elseif {[string first / $name] > 0} {
        set unit [lindex [split $name /] 0]
    } else {
        set unit top
    }
    if {![info exists count($unit)]} {
        set count($unit) 0
        set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
set total_count 0
set total_area 0.0
foreach unit [lsort -dictionary [array names count]] {
    puts $report [format "%-20s %8d %12.2f" $unit $count($unit) $area($unit)]
    incr total_count $count($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-20s %8d %12.2f" total $total_count $total_area]
close $report

# REPORTS
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Worst paths inside each clock, then into each clock from the others
file delete $out_dir/paths.txt
set clocks [lmap clock [get_clocks *] {get_name $clock}]
foreach name $clocks {
    set launch [all_registers -clock $name -clock_pins]
    set capture [all_registers -clock $name -data_pins]
    set others [all_registers -clock [lsearch -all -inline -not -exact $clocks $name] -clock_pins]
    set report [open $out_dir/paths.txt a]
    puts $report "\nCLOCK $name"
    close $report
    report_checks -from $launch -to $capture -format end -path_count 5 >> $out_dir/paths.txt
    report_checks -from $launch -to $capture >> $out_dir/paths.txt
    report_checks -from $others -to $capture -format end -path_count 3 >> $out_dir/paths.txt
}
