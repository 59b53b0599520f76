include = ["signoff/jst_realign.limits.toml"]
design = "build/realign/design.json"

# The skew_fast run simulates 11 ms of core time, since its phases with the
# last record of lane 3 damaged need 600 frames, and takes about 40 minutes
# on a netlist. Every tool's time-out is three times the command's default.
patience = 3

# THE REALIGNMENT REVISION AT 1.0 GHZ
# Release 1.3's function with the mended realignment, synthesized by release
# 1.3's script and laid out anew in release 1.0's outline and pins (make
# realign-final). Its design file and bench are release 1.3's patched ones with
# the revision's patches (make realign-sources).
[files]
synth = "build/realign/synth/jst.v"
def = "build/flow/results/asap7/jst/realign/6_final.def"
gds = "build/flow/results/asap7/jst/realign/6_final.gds"

# COMMITTED VIEWS
# make realign-views-commit copies these from build/realign/views
[[rebuilt]]
committed = "views/realign/jst.lef"
built = "build/realign/views/jst.lef"

[[rebuilt]]
committed = "views/realign/jst_*.lib"
built = "build/realign/views/jst_*.lib"

[[rebuilt]]
committed = "views/realign/jst_*.sdc"
built = "build/realign/views/jst_*.sdc"

[[rebuilt]]
committed = "views/realign/jst_gray_bus.txt"
built = "build/realign/views/jst_gray_bus.txt"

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

# The holdoff and single-shot faults of release 1.3, on the revision's
# sources, caught by the holdoff run and its single-shot phase
[[fault]]
name = "holdoff_short"
patch = "tests/faults/realign_holdoff_short.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "rearm_lost"
patch = "tests/faults/realign_rearm_lost.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "no_suppress"
patch = "tests/faults/realign_no_suppress.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "arm_any_write"
patch = "tests/faults/realign_arm_any_write.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "armed_unmasked"
patch = "tests/faults/realign_armed_unmasked.patch"
fails = "bench:run/test=holdoff,seed=13"

[[fault]]
name = "no_disarm"
patch = "tests/faults/realign_no_disarm.patch"
fails = "bench:run/test=holdoff,seed=13"

# The Gray-bus layout fault on the final layout. The flop's nets leave the
# extracted SPEF, since their wires still end at the old place, and the report
# estimates just those from the placement; every other net keeps its extracted
# parasitics. (With the whole layout estimated from the placement, lane 1's
# write pointer of RL2 reads 151 ps without the fault.)
[[fault]]
name = "gray_launch_far"
needs = ["build/flow/results/asap7/jst/realign/6_final.spef"]
build = "tclsh tests/faults/move_gray_launch.tcl build/flow/results/asap7/jst/realign/6_final.def build/flow/results/asap7/jst/realign/6_final.spef"
command = "make gray-bus CHECK_DEF=build/flow/results/asap7/jst/realign/6_final.def CHECK_SPEF=build/flow/results/asap7/jst/realign/6_final.spef CHECK_ESTIMATE_UNEXTRACTED=1 CHECK_SDC=constraints/func.sdc CHECKS_DIR=build/realign/fault-checks"
says = "wptr_synchronizer: arrivals spread over"

# The clock of one Gray launch flop made 150 ps late at its pin, with no data
# wire moved, judged on the extracted final layout
[[fault]]
name = "gray_launch_clock_late"
patch = "tests/faults/realign_gray_launch_clock_late.patch"
needs = ["build/flow/results/asap7/jst/realign/6_final.spef"]
command = "make gray-bus CHECK_DEF=build/flow/results/asap7/jst/realign/6_final.def CHECK_SPEF=build/flow/results/asap7/jst/realign/6_final.spef CHECK_SDC=constraints/func.sdc CHECKS_DIR=build/realign/fault-checks"
says = "ingress.lanes[1].wptr_synchronizer: arrivals spread over"

# One M3 jog on a lane pin's own net, 72 nm into the notch, which the
# abstract leaves free for the PHY
[[fault]]
name = "notch_jog"
build = "tclsh tests/faults/jog_into_notch.tcl build/flow/results/asap7/jst/realign/6_final.def"
command = "make notch-clear CHECK_DEF=build/flow/results/asap7/jst/realign/6_final.def CHECKS_DIR=build/realign/fault-checks"
says = "M3 lane_data0[10]: wire (13.392 52.839) to (13.410 52.929) um lies in the notch"
