# Limits of the 1.1 GHz grade of the revision that mends the realignment after an
# ingress error. They are those of the grade jst_fast, which the revision leaves
# in force.
#
# Limits of the 1.1 GHz speed grade: a new layout of the function of the
# single-shot revision, in the same outline and pins. core_clk runs at 909 ps
# and each lane clock at a quarter of it, 200 ppm fast at most; ring_clk and
# scan shift stay at 100 MHz. The macro power for IR analysis follows the
# clock, and every other limit is that of level jst.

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
# 1.1 GHz; 3% of 909 ps is 27.3 ps, taken as 28 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.028]

# A quarter of core_clk, +200 ppm: 4 x 0.909 ns / 1.0002, rounded down
[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 3.6352
uncertainty_ns = [0.010, 0.110]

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

# Macro power for IR analysis: the specification's figures at 1.0 GHz, scaled
# by 1.1 because each macro is accessed at its clock's rate
[power]
macro_mw.fakeregfile_32x46 = 1.1
macro_mw.fakeram7_256x32 = 2.75
macro_mw.fakeregfile_128x64 = 3.3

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
