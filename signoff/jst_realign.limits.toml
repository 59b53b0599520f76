# Limits of the revision that mends the realignment after an ingress error, at
# 1.0 GHz, whether made as an ECO or as a new layout. They are those of level jst,
# which the revision leaves in force.

kind = "block"
kit = "asap7"

# Utilization, clock insertion and skew, Gray-bus spread and the SLVT share are
# measured by the project's own scripts, since the command's figures count the
# bounding box and one level's registers.

# The requirements estimated about 50,000 placed cells. At the accepted maximum
# of five trackers the first syntheses gave about 30,000 cells, so the planned
# size is corrected to that, and this ceiling stands at twice it.
cells = 60000

[timing]
# Gray pointer buses: 800 ps from launch flop to first synchronizer. Every other
# crossing and asynchronous input is held to the same bound.
max_delay_ns = 0.8

# CLOCKS, FUNCTIONAL MODE
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# 250 MHz +200 ppm
[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 3.9992
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS, SCAN SHIFT MODE
# Every clock is driven at 100 MHz while shifting.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
# The PHY launches lane data 1.4 ns after the lane clock edge at the pin.
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [1.4, 1.4]
against = "pin"

# Trigger strobe and event record toward the acquisition controller
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Configuration ring data and frame, whose next stop is across the die
[[timing.port]]
name = "ring_data_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_frame_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for IR analysis
[power]
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeregfile_128x64 = 3.0

# One edge record per core cycle, from the workload run's 'FIGURE edges_per_cycle'
[[goal]]
figure = "bench_edges_per_cycle"
min = 1.0

# Trigger pin within 10 core cycles of the merged record register, from the
# largest latency in the workload run, 'FIGURE trigger_latency_cycles'
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 10

# Outline frozen with the RTL: the 1.5:1 bounding box that 53% starting
# utilization of the L gives (W 158.76 um, H 105.84 um)
[[goal]]
figure = "die_area_um2"
max = 16804
