First synthesis
===============

The first synthesis of the complete top (``make synth``) ran on the RTL of
every unit at ``NUM_TRACKERS`` = 4, against ``constraints/func.sdc`` at the
slow corner, with LVT, RVT and SLVT cells and the three macros' views. The
netlist is ``build/synth/jst.v``. Timing figures are the synthesis estimate
of the layout, with ideal clocks, and rest on typical-only macro views, so
they are estimates.

Results
-------

========================= ==========================
figure                    value
========================= ==========================
cells                     25,491 (10 of them macros)
registers                 4,067
clock gates (ICGx1)       29
standard-cell area        3,554.3 um2
macro area                2,118.4 um2
core_clk, estimated slack -9 ps
SLVT share of instances   7.2%
========================= ==========================

The specification's Size section plans about 50,000 placed cells, of which
placement adds 10 to 20%. The first netlist holds half of that, and about
4,100 flops where the clock table counts some 9,000. Each tracker is 4,090
cells, so even ``NUM_TRACKERS`` = 5 gives about 29,600 cells. The outline
should be sized from these figures and not from the planned count.

Cells by unit
-------------

From ``build/synth/cells_by_unit.txt``. The units keep their borders in
synthesis, so every cell is counted where its instance path puts it. ``top``
holds the reset synchronizers and ties, and the macros are counted apart.

================ ====== ==========
unit             cells  area (um2)
================ ====== ==========
cfg_regs         1,060  148.31
ddj              1,082  152.77
ingress          2,645  381.70
lanes[0].lane_rx 195    29.96
lanes[1].lane_rx 195    29.96
lanes[2].lane_rx 196    30.02
lanes[3].lane_rx 195    29.96
limit            1,692  230.79
lin              1,503  194.76
macros           10     2,118.37
ring_stop        278    42.78
top              80     11.69
trackers[0].pj   4,090  567.89
trackers[1].pj   4,090  567.89
trackers[2].pj   4,090  567.89
trackers[3].pj   4,090  567.89
total            25,491 5,672.64
================ ====== ==========

Flavours
--------

======= ====== =====
flavour cells  share
======= ====== =====
LVT     5,540  21.7%
RVT     18,105 71.0%
SLVT    1,836  7.2%
======= ====== =====

Synthesis chose RVT for most cells and the faster flavours where paths
needed them. The SLVT share is well under the 25% limit.

Worst paths
-----------

The core paths below are the latest by the estimate, which takes the wide
nets as buffered. All of them sit within a few ps of the 1,000 ps period,
because synthesis trades any spare time for area.

==================================== ====================================== ======
start                                end                                    slack
==================================== ====================================== ======
``trackers[3].pj.weight_sine[2]``    ``trackers[3].pj.low_sum_e3[12]``      -9 ps
``trackers[*].pj.weight_cosine[11]`` ``trackers[*].pj.high_sum_e3[21]``     1.2 ps
``lin.ref_table.macro/rd_out[5]``    ``lin.ref_table.macro/wd_in[2]``       1.6 ps
``limit.rpj[6][1]``                  ``limit.square_e7[23]``                1.8 ps
``trackers[*].pj.cosine[5][1]``      ``trackers[*].pj.error_cosine_e6[24]`` 2.0 ps
``ddj.update_e4[31]``                ``ddj.update_e4[19]``                  2.3 ps
``rec_run[1]``, at the tracker input ``trackers[*].pj.phase[19]``           3.0 ps
``trackers[*].pj.read_pointer[0]``   ``trackers[*].pj.weight_cosine[15]``   5.2 ps
==================================== ====================================== ======

The other clocks have wide margins. Timed without wire estimates, the worst
path inside each clock and the worst crossing into it (against the 800 ps
bound) are:

============ =============================================== ======== ====================================================== ======
clock        worst path inside                               slack    worst crossing into it                                 slack
============ =============================================== ======== ====================================================== ======
lane_clk0..3 ``lane_rx.wptr_gray`` to ``lane_rx.wptr``       3,375 ps ``ingress.rptr_gray`` to the read-pointer synchronizer 631 ps
ring_clk     ring-side core reset to ``ring_stop.command_*`` 8,812 ps ``cfg_regs.response`` to ``ring_stop.chain``           616 ps
core_clk     see above                                                ``ring_stop.command_address`` to ``cfg_regs.address``  606 ps
============ =============================================== ======== ====================================================== ======

The same timing without buffers puts the worst core path at -1,091 ps, from
``cfg_regs.cfg_mu_shift[0]`` to ``trackers[3].pj.entry[*].held_sine[18]``.
One gate there drives 166 pins of the eight weight-step shifters. Repair
will buffer it, but a copy of ``cfg_mu_shift`` registered in each tracker
would take the configuration net out of the update path altogether.

For the RTL, the weight sum at E2 and E3 of the trackers and the
three-operand update in ddj are the paths to shorten first. The histogram
read-modify-write of the tables (macro read data to write data in one
cycle) and the squarer in limit follow.

Checks on this netlist
----------------------

The equivalence check proved the netlist equal to the RTL in about 20 s,
and the same job proved the flow's placed netlist,
with its scan flops swapped and stitched, in 16 s. The first job treated
the x of the RTL's ``unique case`` defaults as values that the netlist must
match, and ended without an answer after 12 minutes. The job now takes them
as don't-care, and does so only while the reference reports such an x. A
copy of the netlist with one AND gate of the limit unit changed to an OR
ended without an answer after 10 minutes, so the target fails on it.

``signoff run signoff/jst.toml --early build/synth/jst.v`` passed its lock,
sdc, constrained and exceptions items in both modes. The first version of
the constraints bounded the scan ports like asynchronous inputs in
functional mode and kept the lane, ring and trigger budgets in shift mode.
The current one gives each scan port half its chain clock's period and
bounds the idle functional ports in shift mode.

============= ==================== =============================================
constraints   exceptions           sdc
============= ==================== =============================================
first version 4 of 9 match no path fail: shift-mode budgets that the limits lack
current       pass                 pass
============= ==================== =============================================

Not checked here: hold, which synthesis does not time, real wires and the
clock trees. The chains are not stitched in this netlist, so the scan port
budgets were not judged. On the flow's placed layout, with the chains
stitched, the early run fails its sdc item on every scan port until the
sign-off configuration gives ``scan_*`` budgets of [0, 0.5] ns in
functional mode and [0, 5.0] ns in shift mode. With those entries in a copy
of the configuration, every item passed there too.
