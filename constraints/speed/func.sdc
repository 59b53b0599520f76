# MODE AND SPEED
# shift.sdc sets jst_mode to shift and then reads this file. The core period
# in ps comes from jst_core_period, and 1000 gives release 1.3's constraints.
if {![info exists jst_mode]} {
    set jst_mode func
}
if {![info exists jst_core_period]} {
    set jst_core_period 1000.0
}

# Setup uncertainty is 3% of the period, rounded up to the ps
proc setup_uncertainty {period} {
    expr {int(ceil(0.03 * $period - 1e-6))}
}

# CLOCKS
if {$jst_mode eq "func"} {
    create_clock -name core_clk -period $jst_core_period [get_ports core_clk]
    set_clock_uncertainty -setup [setup_uncertainty $jst_core_period] [get_clocks core_clk]

    # Each lane runs at a quarter of core_clk plus 200 ppm, the fastest that
    # the PHY may deliver. The period is rounded down to 0.1 ps.
    set lane_period [expr {floor(4 * $jst_core_period * (1 - 200e-6) * 10 + 1e-6) / 10}]
    foreach lane {0 1 2 3} {
        create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
        set_clock_uncertainty -setup [setup_uncertainty $lane_period] [get_clocks lane_clk$lane]
    }

    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup [setup_uncertainty 10000] [get_clocks ring_clk]
} else {
    foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
        create_clock -name $clock -period 10000 [get_ports $clock]
        set_clock_uncertainty -setup [setup_uncertainty 10000] [get_clocks $clock]
    }
}
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# The scan enable stays low in functional mode and high while the chains shift
set_case_analysis [expr {$jst_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The layout's supply ports are left out, because the netlist has none and the
# written constraints would name them
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have typical views only, so they get twice the derate
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# CLOCK CROSSINGS
# The clocks are asynchronous, but clock groups would cut the Gray pointers and
# handshakes entirely. Each crossing gets the 800 ps launch-to-capture bound
# instead. The bound does not follow the core period: it stays below one core
# period up to 1.25 GHz, and below the lane period less two core periods.
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}
foreach to $clocks {
    set from [get_clocks [lsearch -all -inline -not -exact $clocks $to]]
    # Crossings into this clock are bounded, not timed against an edge
    set_max_delay 800 -ignore_clock_latency -from $from -to [get_clocks $to]
    # Hold on a crossing is left to the synchronizer
    set_false_path -hold -from $from -to [get_clocks $to]
}

# RESET INPUTS
set resets [get_ports {core_rst_n lane_rst_n* ring_rst_n}]
# Reset inputs are asynchronous and get the crossing bound
set_max_delay 800 -ignore_clock_latency -from $resets
# Reset inputs have no hold relation to any clock
set_false_path -hold -from $resets

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which at_mean_arrival finds once the tree is built
source /opt/signoff/sdc.tcl

if {$jst_mode eq "func"} {
    # LANE INPUTS
    # The PHY launches 1.4 ns after the lane clock edge at the pin, so these count from the port and not from the tree.
    foreach lane {0 1 2 3} {
        set_input_delay 1400 -clock lane_clk$lane [get_ports lane_data$lane*]
    }

    # TRIGGER OUTPUTS
    set outside [at_mean_arrival core_clk]
    set trigger [get_ports {trig_valid trig_event*}]
    set_output_delay {*}$outside -max 500 $trigger
    set_output_delay {*}$outside -min 0 $trigger

    # CONFIGURATION RING
    set outside [at_mean_arrival ring_clk]
    set ring_in [get_ports {ring_data_in ring_frame_in}]
    set ring_out [get_ports {ring_data_out ring_frame_out}]
    set_input_delay {*}$outside -max 5000 $ring_in
    set_input_delay {*}$outside -min 0 $ring_in
    set_output_delay {*}$outside -max 5000 $ring_out
    set_output_delay {*}$outside -min 0 $ring_out
} else {
    # IDLE FUNCTIONAL PORTS
    # Nothing outside listens while the chains shift, so these ports get the crossing bound and no budget
    set idle_inputs [get_ports {lane_data* ring_data_in ring_frame_in}]
    set idle_outputs [get_ports {trig_valid trig_event* ring_data_out ring_frame_out}]
    # Idle inputs are bounded like asynchronous inputs
    set_max_delay 800 -ignore_clock_latency -from $idle_inputs
    # Idle inputs have no hold relation while shifting
    set_false_path -hold -from $idle_inputs
    # Idle outputs are bounded like asynchronous outputs
    set_max_delay 800 -ignore_clock_latency -to $idle_outputs
    # Idle outputs have no hold relation while shifting
    set_false_path -hold -to $idle_outputs
}

# SCAN PORTS
# The tester's timing is not given, so each scan port takes half the period of its chain's clock,
# counted from that clock's mean arrival. In functional mode the chains are idle, and the budget
# only keeps the stitched chain ends constrained.
set chains {lane_clk0 0 lane_clk1 1 lane_clk2 2 lane_clk3 3 ring_clk 4 core_clk {5 6 7 8 9 10 11 12 13 14 15}}
foreach {clock numbers} $chains {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set scan_in [get_ports [lmap chain $numbers {string cat scan_in\[$chain\]}]]
    set scan_out [get_ports [lmap chain $numbers {string cat scan_out\[$chain\]}]]
    set_input_delay {*}$outside -max $budget $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set_output_delay {*}$outside -max $budget $scan_out
    set_output_delay {*}$outside -min 0 $scan_out
}
