include = ["signoff/jst_fast_realign.limits.toml"]
design = "grade/jst_fast_realign.json"

# The skew_fast run simulates 11 ms of core time, since its phases with the
# last record of lane 3 damaged need 600 frames, and takes about 40 minutes
# on a netlist. Every tool's time-out is three times the command's default.
patience = 3

# THE REALIGNMENT REVISION AT 1.1 GHZ
# The revision's function laid out anew with core_clk at 909 ps, in release
# 1.0's outline and pins (make fast-realign-final), from the same synthesis as
# at 1.0 GHz. The design file is the revision's with the grade's clocks (make
# realign-files), so its bench runs at the grade's clocks.
[files]
synth = "build/realign/synth/jst.v"
def = "build/flow/results/asap7/jst/fast_realign/6_final.def"
gds = "build/flow/results/asap7/jst/fast_realign/6_final.gds"

# COMMITTED VIEWS
# make fast-realign-views-commit copies these from build/fast_realign/views
[[rebuilt]]
committed = "views/fast_realign/jst.lef"
built = "build/fast_realign/views/jst.lef"

[[rebuilt]]
committed = "views/fast_realign/jst_*.lib"
built = "build/fast_realign/views/jst_*.lib"

[[rebuilt]]
committed = "views/fast_realign/jst_*.sdc"
built = "build/fast_realign/views/jst_*.sdc"

[[rebuilt]]
committed = "views/fast_realign/jst_gray_bus.txt"
built = "build/fast_realign/views/jst_gray_bus.txt"

# BENCH
# The bench takes twelve runs at most. As in release 1.3's configuration, the
# twelfth run of release 1.0 runs as a bench of its own on the changed design.
[[extra_bench]]
top = "jst_tb"
files = ["build/realign/src/tb/jst_ref_pkg.sv", "build/realign/src/tb/jst_tb.sv"]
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
# The three RTL faults of release 1.0 and their second catches, on the
# revision's sources
[[fault]]
name = "forward_third"
patch = "tests/faults/realign_forward_third.patch"
fails = "bench:run/test=banks,seed=7"

[[fault]]
name = "wait_fill_limit"
patch = "tests/faults/realign_wait_fill_limit.patch"
fails = "bench:run/test=skew_fast,seed=2"

[[fault]]
name = "ring_request_kept"
patch = "tests/faults/realign_ring_request_kept.patch"
fails = "bench:run/test=resets_together,seed=5"

[[fault]]
name = "wait_fill_limit_markers"
patch = "tests/faults/realign_wait_fill_limit.patch"
fails = "bench:run/test=markers,seed=9"

[[fault]]
name = "ring_request_kept_ring"
patch = "tests/faults/realign_ring_request_kept.patch"
fails = "bench:run/test=ring,seed=8"

# The settling of releases 1.0 to 2.0, which the late-error phase must catch
[[fault]]
name = "settle_four_rounds"
patch = "tests/faults/realign_settle_four_rounds.patch"
fails = "bench:run/test=skew_fast,seed=2"

# The settling round of release 2.1 before markers that were already waiting,
# which the phases with the last record of lane 3 damaged must catch
[[fault]]
name = "settle_one_round"
patch = "tests/faults/realign_settle_one_round.patch"
fails = "bench:run/test=skew_fast,seed=2"

# The write-pointer synchronizer showing all ones for one cycle after a core
# reset, so that the ingress reads words not yet written, which the core
# resets just before a frame's markers must catch
[[fault]]
name = "sync_first_set"
patch = "tests/faults/realign_sync_first_set.patch"
fails = "bench:run/test=resets_alone,seed=4"

# The Gray-bus layout fault on the final layout. The flop's nets leave the
# extracted SPEF, since their wires still end at the old place, and the report
# estimates just those from the placement; every other net keeps its extracted
# parasitics. (With the whole layout estimated from the placement, lane 1's
# write pointer of RL2 reads 151 ps without the fault.)
[[fault]]
name = "gray_launch_far"
needs = ["build/flow/results/asap7/jst/fast_realign/6_final.spef"]
build = "tclsh tests/faults/move_gray_launch.tcl build/flow/results/asap7/jst/fast_realign/6_final.def build/flow/results/asap7/jst/fast_realign/6_final.spef"
command = "make gray-bus CHECK_DEF=build/flow/results/asap7/jst/fast_realign/6_final.def CHECK_SPEF=build/flow/results/asap7/jst/fast_realign/6_final.spef CHECK_ESTIMATE_UNEXTRACTED=1 CHECK_SDC=constraints/fast/func.sdc CHECKS_DIR=build/fast_realign/fault-checks"
says = "wptr_synchronizer: arrivals spread over"

# The clock of one Gray launch flop made 150 ps late at its pin, with no data
# wire moved, judged on the extracted final layout
[[fault]]
name = "gray_launch_clock_late"
patch = "tests/faults/fast_gray_launch_clock_late.patch"
needs = ["build/flow/results/asap7/jst/fast_realign/6_final.spef"]
command = "make gray-bus CHECK_DEF=build/flow/results/asap7/jst/fast_realign/6_final.def CHECK_SPEF=build/flow/results/asap7/jst/fast_realign/6_final.spef CHECK_SDC=constraints/fast/func.sdc CHECKS_DIR=build/fast_realign/fault-checks"
says = "ingress.lanes[1].wptr_synchronizer: arrivals spread over"

# One M3 jog on a lane pin's own net, 72 nm into the notch, which the
# abstract leaves free for the PHY
[[fault]]
name = "notch_jog"
build = "tclsh tests/faults/jog_into_notch.tcl build/flow/results/asap7/jst/fast_realign/6_final.def"
command = "make notch-clear CHECK_DEF=build/flow/results/asap7/jst/fast_realign/6_final.def CHECKS_DIR=build/fast_realign/fault-checks"
says = "M3 lane_data0[10]: wire (13.392 52.839) to (13.410 52.929) um lies in the notch"
