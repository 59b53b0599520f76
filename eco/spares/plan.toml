# SPARE CELLS OF RELEASE 1.2
# The plan of the specification's section Spare cells: the cells of one
# cluster, the reach that places the clusters, and the places that take none.
# eco/spares/plan.py places the clusters from it on release 1.1's final
# layout, and scripts/check_spares.py holds the final layout to it.

# All spares are LVT, the flavour of the fill, the taps, the tie cells and the
# hold buffers, and faster than the RVT that most of the logic is built in.
flavour = "L"

# One cluster. Each entry is a master (without its flavour suffix), a count
# and the role that the specification gives it. Every cluster holds the flop.
[[cell]]
master = "SDFHx1"
count = 1
role = "register or counter bit, the design's scan flop"

[[cell]]
master = "XOR2x1"
count = 1
role = "counter bit, compare, polarity"

[[cell]]
master = "XNOR2x1"
count = 1
role = "compare, polarity"

[[cell]]
master = "AO22x1"
count = 1
role = "2:1 select with an inverter, register hold select"

[[cell]]
master = "BUFx4"
count = 1
role = "drive, a long wire of a fix"

[[cell]]
master = "OA21x2"
count = 1
role = "OR-AND, enable of a set or clear"

[[cell]]
master = "AO21x1"
count = 1
role = "AND-OR, enable, select with a hold"

[[cell]]
master = "NAND2x1"
count = 2
role = "enable, gating, carry"

[[cell]]
master = "NOR2x1"
count = 1
role = "enable, clear"

[[cell]]
master = "INVx2"
count = 2
role = "polarity, select complement"

# Every input of the cluster is tied low through its tie-low cell. The tie-high
# cell is left unconnected: a fix that needs a high level takes it.
[tie]
low = "TIELOx1"
high = "TIEHIx1"

# REACH
# The wires of a fix, from the net it taps to a spare and from the spare back
# to the load, may add budget_ps at SS to a core_clk path, and control_budget_ps
# where the control units are. plan.py derives the reaches from the budgets,
# the signal wire's resistance and capacitance, the input-to-output slope of the
# most common logic cell of the layout (the driver of the tapped net) and that
# of the weakest spare gate (the spare's drive), and stops unless its results
# equal the figures below, which the specification gives and the check reads.
[reach]
budget_ps = 30
control_budget_ps = 20
wire_resistance_kohm_per_um = 0.0323151
wire_capacitance_ff_per_um = 0.173323
reach_um = 15.5
control_reach_um = 10.5
# Logic in a macro channel is reached through the channel's mouth: its reach is
# reach_um plus the depth of the deepest channel.
channel_reach_um = 57.5
control_units = ["limit.", "cfg_regs.", "ingress.", "ring_stop."]
lane_units = ["lanes[0].lane_rx.", "lanes[1].lane_rx.", "lanes[2].lane_rx.", "lanes[3].lane_rx."]

# KEEP-OUTS
# No spare within keep_out_um of a macro (the rows' cut and the placer's soft
# halo, 2 um each), and none in a channel between two macros that stand at most
# channel_gap_um apart on a common span (the three logic channels of the north
# row and the gaps between back-to-back macros).
[keep_out]
macro_um = 4.0
channel_gap_um = 12.0
# A gate goes only where at most this many of the row's M2 tracks carry wires
# of release 1.1 over it, and the flop only where none do.
max_m2_tracks = 2
