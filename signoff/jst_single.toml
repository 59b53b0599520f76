include = ["signoff/jst_single.limits.toml"]
design = "build/eco/single/design.json"

[files]
synth = "build/eco/single/synth/jst.v"
def = "build/flow/results/asap7/jst/single/6_final.def"
gds = "build/flow/results/asap7/jst/single/6_final.gds"

# FROZEN LAYOUT
# The single-shot trigger goes into release 1.2's routed layout by metal and
# vias alone: every cell, fill included, stays where it was, and spares only
# move their pins from their tie nets to the fix's nets. The two spare flops
# that the fix takes join the core clock trees as new sinks. The fix's wires
# reach M7 (ECO record), so M8, M9 and their vias are held as well.
[frozen]
start = "build/flow/results/asap7/jst/spares/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c35_sdfhx1_0", "spare_c44_sdfhx1_0"]
reason = "the spare flops that hold the armed state and single are clocked from core_clk leaf nets, the gated one of the configuration registers for single"

# ECO TARGETS
# No cell is added, removed, resized or moved. The nets rerouted are those whose
# pins the fix changes, counted by make single-map before the layout: the new
# nets, the nets of release 1.2 that it taps and the tie nets that lose pins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# COMMITTED VIEWS
# The abstract of release 1.0 and the SDC and Gray-bus report of release 1.1
# stand for release 1.3. Its Liberty views are its own, in views/single: the
# fix's wires change tables of release 1.2's by up to 0.32 ps and give 268 of
# them other breakpoints, beyond the command's tolerance (make
# single-liberty-diff, ECO record).
[[rebuilt]]
committed = "views/jst.lef"
built = "build/eco/single/views/jst.lef"

[[rebuilt]]
committed = "views/single/jst_*.lib"
built = "build/eco/single/views/jst_*.lib"

[[rebuilt]]
committed = "views/holdoff/jst_*.sdc"
built = "build/eco/single/views/jst_*.sdc"

[[rebuilt]]
committed = "views/holdoff/jst_gray_bus.txt"
built = "build/eco/single/views/jst_gray_bus.txt"


# BENCH
# The bench takes twelve runs at most. The changed design file holds eleven
# runs of release 1.0 and the holdoff run, whose single-shot phase follows its
# holdoff checks, which stay as they were; the ring run's random control words
# now reach the new bits. The twelfth run of release 1.0 runs here as a bench
# of its own, unchanged, on the changed design.
[[extra_bench]]
top = "jst_tb"
files = ["build/eco/single/src/tb/jst_ref_pkg.sv", "build/eco/single/src/tb/jst_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation +seed=11"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# SCAN PORT BUDGETS
# The specification leaves them to the block: half the period of each chain's
# clock, from that clock's mean arrival, in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ingress.rptr_gray", "lanes[*].lane_rx.wptr_gray"]
reason = "Gray pointers of the lane buffers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_regs.load_ack", "cfg_regs.snap_ack", "ring_stop.load_req", "ring_stop.snap_req"]
reason = "four-phase request and acknowledge of the load and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["ring_stop.command_data", "ring_stop.command_address"]
to = ["cfg_regs.data", "cfg_regs.address"]
reason = "command held stable while the load or snapshot request is high; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cfg_regs.response"]
to = ["ring_stop.chain"]
reason = "read response held stable while the snapshot acknowledge is high; loaded on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["core_reset_sync.sync_first", "core_ring_reset_sync.sync_first", "lanes[*].core_lane_reset_sync.sync_first"]
reason = "core reset input, synchronized into the core, ring and lane domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n*"]
to = ["lanes[*].lane_core_reset_sync.sync_first", "lanes[*].lane_reset_sync.sync_first"]
reason = "lane reset inputs, synchronized into their lane domain and into the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["ring_reset_sync.sync_first"]
reason = "ring reset input, synchronized into the ring domain"

# FAULTS
[[fault]]
name = "holdoff_short"
patch = "tests/faults/single_holdoff_short.patch"
fails = "bench:run/test=holdoff,seed=13"

# Each fault of the single-shot logic is a mutant of the new RTL that the
# holdoff run's single-shot phase must catch.
[[fault]]
name = "rearm_lost"
patch = "tests/faults/single_rearm_lost.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "no_suppress"
patch = "tests/faults/single_no_suppress.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "arm_any_write"
patch = "tests/faults/single_arm_any_write.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "armed_unmasked"
patch = "tests/faults/single_armed_unmasked.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "no_disarm"
patch = "tests/faults/single_no_disarm.patch"
fails = "bench:run/test=holdoff,seed=13"
