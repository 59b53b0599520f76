include = ["signoff/jst_fast.limits.toml"]
design = "grade/jst_fast.json"

# THE 1.1 GHZ GRADE
# A new synthesis and layout of release 1.3's function with core_clk at
# 909 ps, in release 1.0's outline and pins (make fast-final). The design file
# is release 1.3's patched one with the grade's clocks (make fast-files), so
# its bench is release 1.3's, run at the grade's clocks.
[files]
synth = "build/fast/synth/jst.v"
def = "build/flow/results/asap7/jst/fast/6_final.def"
gds = "build/flow/results/asap7/jst/fast/6_final.gds"

# COMMITTED VIEWS
# make fast-views-commit copies these from build/fast/views
[[rebuilt]]
committed = "views/fast/jst.lef"
built = "build/fast/views/jst.lef"

[[rebuilt]]
committed = "views/fast/jst_*.lib"
built = "build/fast/views/jst_*.lib"

[[rebuilt]]
committed = "views/fast/jst_*.sdc"
built = "build/fast/views/jst_*.sdc"

[[rebuilt]]
committed = "views/fast/jst_gray_bus.txt"
built = "build/fast/views/jst_gray_bus.txt"

# BENCH
# As in release 1.3's configuration, the twelfth run of release 1.0 runs as a
# bench of its own on the changed design.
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
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# SCAN PORT BUDGETS
# The specification leaves them to the block: half the period of each chain's
# clock, from that clock's mean arrival, in both modes. In the functional mode
# that is half the grade's core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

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
# The three RTL faults of release 1.0 and their second catches, on the grade's
# sources, caught by the bench at the grade's clocks
[[fault]]
name = "forward_third"
patch = "tests/faults/fast_forward_third.patch"
fails = "bench:run/test=banks,seed=7"

[[fault]]
name = "wait_fill_limit"
patch = "tests/faults/fast_wait_fill_limit.patch"
fails = "bench:run/test=skew_fast,seed=2"

[[fault]]
name = "ring_request_kept"
patch = "tests/faults/fast_ring_request_kept.patch"
fails = "bench:run/test=resets_together,seed=5"

[[fault]]
name = "wait_fill_limit_markers"
patch = "tests/faults/fast_wait_fill_limit.patch"
fails = "bench:run/test=markers,seed=9"

[[fault]]
name = "ring_request_kept_ring"
patch = "tests/faults/fast_ring_request_kept.patch"
fails = "bench:run/test=ring,seed=8"

# The Gray-bus layout fault on the grade's final layout, judged at the grade's
# constraints. The extracted SPEF would keep the moved flop's old wires, so the
# report estimates them from the placement instead.
[[fault]]
name = "gray_launch_far"
build = "tclsh tests/faults/move_gray_launch.tcl build/flow/results/asap7/jst/fast/6_final.def"
command = "make gray-bus CHECK_DEF=build/flow/results/asap7/jst/fast/6_final.def CHECK_SPEF= CHECK_SDC=constraints/fast/func.sdc CHECKS_DIR=build/fast/fault-checks"
says = "wptr_synchronizer: arrivals spread over"
