Bench against the survivors of two mutant draws
===============================================

The mutants check of release 1.3's configuration, run with ``--seed 2``
and ``--seed 3`` on the side at release 1.3 (record single-1), left survivors in
release 1.0's logic. Seed 3 reached 83.3% of all mutants, under the 85%
bar. Each survivor was read against the interface notes for what it
changes at the trigger outputs, the ring and the status bits, and then
got a check in the bench of release 1.0 (``tb/``), which releases 1.1 and 1.3 carry
through their bench patches. Each check was first seen to catch its
mutant, applied by hand to a scratch copy of the patched RTL and run in
the simulator. No run was added.

New checks
----------

=========================== ======================== ===========================================================
survivor                    run                      check
=========================== ======================== ===========================================================
seed 3 #94, tracker 2 phase ``workload``             idle and marker words carry filler below bit 38, which has
steps on every cycle                                 no meaning there; the phase then moves in the marker and
                                                     idle rounds and the events differ from the model
seed 3 #25, step limit      ``saturation``,          ``s_max`` written as 12 (stepped as 8) and as 3
compare inverted            ``long_runs``
seed 3 #27, ``decal_ref``   ``calibration``          tracking goes on after the single-bin calibration until
saturation lost                                      both counters read 0xFFFFFFFF
seed 3 #11, lane 1's own    ``skew_fast``,           lane 1, the latest lane, held in reset for 100 words and
reset lost                  ``skew_slow``            released 5 words before its marker: alignment at that
                                                     frame and no timeout bit
seed 2 #109, tracker 0      ``long_runs``            a calibration while tracking with the trackers on, tried
queue write pointer moves                            until the pause before the restart has odd length
in a pause
=========================== ======================== ===========================================================

The tracker queue's write pointer only goes wrong after an odd number of
empty cycles. Every other pause comes in whole rounds of four cycles, and
the pause of a calibration has the parity of the distance from the start
to the next round boundary. The ring clock is ten core cycles, so that
parity holds for as long as the ingress stays aligned: the first
calibration of ``long_runs`` paused 32,324 cycles. The bench therefore
realigns the rounds by a reset of lane 0 between tries, and fails if four
tries give no odd pause. The second try paused 26,335 cycles.

Survivors without a test
------------------------

Eight survivors have no test. Seven change nothing that an input within
the specification can show, and one shows only at a threshold that no
short test can place. None was proved equivalent by the command, so they
stay survivors.

* ``lin.table_read`` stuck at 1 (seed 2 #1), and the reference table's
  enable stuck at 1 through ``table_read`` (seed 2 #30) or ``table_write``
  (seed 3 #3). These add reads of a table macro in cycles whose read data
  nothing uses. Every use of the read data (a processed record at E1, a
  count write-back, an odd rebuild step) follows a cycle that reads the
  same address anyway, and a read leaves the macro's contents alone.
* ``load_armed`` set whatever the request (seed 2 #9) and the lost reset
  of ``limit.settled`` and ``upd_e5`` (seed 2 #101). Both show only after a
  core reset shorter than its 50 ns minimum. In a trial with the simulator
  a 3 ns core reset 1 ns after a load frame ended let the mutant load the
  frame's value (0x456 read back against the default 0x3FFF), and a 3 ns
  core reset during tracking left a mean square of 5 against 0. At 50 ns
  both matched the design. The ring domain withdraws the request within
  30 ns, and the pipeline empties within four cycles, so a reset of the
  specified length hides both.
* ``lanes[1].lane_rx.full`` stuck at 0 (seed 3 #90). The fill limit keeps
  every buffer at 30 words or fewer, which the specification derives, so
  no word arrives at a full buffer. A monitor in a trial counted no
  refused word on lane 1 in any of the thirteen runs.
* Bit 0 of lane 0's write pointer Gray code stuck at 0 (seed 3 #17). The
  reader then sees one word too many for a quarter of the words, but it
  reads the newest word four cycles after the pointer moves, when the
  word is written. Only the fill seen at the drop and fill-limit decisions
  moves, by one word, and only at the threshold.
* ``snap_ack`` losing its hold (seed 3 #109). The acknowledge becomes a
  pulse every third cycle, which the ring side still samples within three
  ring cycles. The read handshake changes its length by up to two ring
  cycles, within the 12 that the interface gives, and the core may capture
  the register a few cycles later. The interface does not fix either.

Results
-------

``signoff run signoff/jst_single.toml --only mutants --seed N -j 4``:

====== ============== ============= ============== =============
draw   all, before    all, after    control,       control,
                                    before         after
====== ============== ============= ============== =============
seed 2 90.0% (27/30)  90.0% (27/30) 90.0% (18/20)  95.0% (19/20)
seed 3 83.3% (25/30)  93.3% (28/30) 85.0% (17/20)  90.0% (18/20)
====== ============== ============= ============== =============

Every survivor with a new check was caught by its run in both draws
(seed 3: #11 by ``skew_fast``, #25 by ``long_runs``, #27 by
``calibration``, #94 by ``workload``; seed 2: #109 by ``long_runs``). What
still survives, from ``mutants.csv`` (paths shortened to the RTL copy):

.. code-block:: text

   seed 2
   1,all,survived,,jst_lin.sv:160: lin.table_read stuck at 1
   9,all,survived,,"jst_cfg_regs.sv:108: the value after 'load_armed <= 1'b1;' stuck at 1, in the logic of cfg_regs.load_armed"
   30,all,survived,,"jst_lin.sv:208: lin.table_read stuck at 1 in 'table_read || table_write', in the logic of lin.ref_table.ce"
   101,control,survived,,"jst_limit.sv:60: ingress.lanes[0].wptr_synchronizer.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of limit.settled"
   seed 3
   3,all,survived,,"jst_lin.sv:208: lin.table_write stuck at 1 in 'table_read || table_write', in the logic of lin.ref_table.ce"
   17,all,survived,,"jst_pkg.sv:31: bit 0 of 'value ^ (value >> 1)' stuck at 0, in the logic of lanes[0].lane_rx.wptr_gray (Yosys's $xor, pin Y, bit 0 of 6)"
   90,control,survived,,jst_lane_rx.sv:55: lanes[1].lane_rx.full stuck at 0
   109,control,survived,,"jst_cfg_regs.sv:136: cfg_regs.snap_ack stuck at 0 in 'snap_ack <= 1'b0;', in the logic of cfg_regs.snap_ack"

The draws took 1,623 s and 1,470 s.

``--only lock,design,bench,coverage`` passed on ``jst`` and on
``jst_single``. Coverage of ``jst`` is 99.3% of lines and 99.1% of
branches. The Verilator runs of ``jst`` took these seconds:

===================== ============== ==============
run                   before         after
===================== ============== ==============
workload              0.63 (70 us)   0.42 (70 us)
skew_fast             1.47 (156 us)  1.00 (172 us)
skew_slow             1.18 (156 us)  1.29 (172 us)
resets_alone          2.16 (221 us)  1.92 (221 us)
resets_together       0.75 (104 us)  0.38 (104 us)
calibration           1.32 (159 us)  1.49 (220 us)
banks                 0.30 (56 us)   0.32 (56 us)
ring                  1.22 (212 us)  0.86 (247 us)
markers               3.47 (380 us)  2.38 (418 us)
long_runs             0.37 (51 us)   1.05 (160 us)
saturation            0.48 (65 us)   0.42 (65 us)
settling              0.89 (129 us)  0.87 (129 us)
total                 14.2           12.4
===================== ============== ==============

The times are wall times of single runs beside other jobs, so a run can
read faster after a change that lengthened it. The simulated time grew
from 1,779 us to 2,003 us in all. In ``jst_single`` the twelve runs took
20.7 s, the holdoff run 5.6 s of it, and the saturation bench runs beside
them.

Planted faults
--------------

Each RTL fault of ``signoff/jst.toml`` was run with the whole bench of
release 1.0 in scratch copies with the simulator, before and after:

================== ===================== =====================================
fault              runs failing, before  runs failing, after
================== ===================== =====================================
forward_third      ``banks``             ``banks``
wait_fill_limit    ``skew_fast``         ``skew_fast``, ``markers``
ring_request_kept  ``resets_together``   ``resets_together``, ``ring``
================== ===================== =====================================

``forward_third`` needs two records of one pattern three records apart,
which only the polarity breaks of ``banks`` give (the checks note,
Planted faults). The new catches are entries of their own in the
configuration, and ``signoff run signoff/jst.toml --only faults -j 4``
caught all six in 740 s. Its Gray-bus fault read release 1.0's final DEF
from the reference build, linked into this build folder, since this
folder holds no layout.

A draw never judged before
--------------------------

After the checks above were written, ``--seed 4`` drew mutants that had not
been read before. It fails the bar for all mutants and is reported as it came,
without tests aimed at it: 76.7% of all mutants (23 of 30, one proved
equivalent, one set aside as an address bit of a table macro) and 90.0%
in control (18 of 20), in 1,578 s. Its survivors:

.. code-block:: text

   13,all,survived,,jst_ram_bank.sv:13: trackers[0].pj.entry[0].u_gate.clk inverted at pin rclk of ddj.banks[2].bank_ram.macro
   14,all,survived,,"jst_pkg.sv:31: lanes[3].lane_rx.wptr_next[0] stuck at 0 in 'value ^ (value >> 1)', in the logic of lanes[3].lane_rx.wptr_gray (Yosys's $xor, pin A, bit 0 of 6)"
   17,all,survived,,"jst_pj.sv:28: bit 1 of a constant inverted in 'return -20'sd524288;', in the logic of trackers[3].pj.entry[1].held_cosine (Yosys's $mux, pin B, bit 1 of 2)"
   20,all,survived,,"jst_ingress.sv:88: bit 0 of a constant inverted in 'if (rst || lane_rst[lane]) begin', in the logic of ingress.rptr_gray (Yosys's $mux, pin B, bit 0 of 6)"
   21,all,survived,,"jst_ingress.sv:137: bit 3 of a constant inverted in 'fill[lane] > 6'(FILL_DROP_ABOVE)', in the logic of ingress.fill_high (Yosys's $gt, pin B, bit 3 of 4)"
   28,all,survived,,"jst_ingress.sv:115: ingress.last_tag[9] inverted (Yosys's $dff, pin Q, bit 3 of 6)"
   29,all,survived,,"jst_cfg_regs.sv:103: the value after 'load_armed <= 1'b1;' inverted in 'if (rst) begin', in the logic of cfg_regs.load_armed"
   94,control,survived,,"jst_ingress.sv:257: core_reset_sync.sync_second stuck at 0 as the condition of 'wait_count <= '0;', in the logic of ingress.wait_count"
   102,control,survived,,"jst_lin.sv:154: bit 0 of a constant inverted in 'count_write <= 1'b0;', in the logic of lin.count_write"

Several sit near the survivors above (the Gray code of a lane's write
pointer, ``load_armed``, reset values), and the ingress's drop threshold
and tag register are new ground. They are the next work on the bench.

What stays open
---------------

* The eight survivors above, and the nine of the seed 4 draw.
* The bench patches of releases 1.1 and 1.3 were remade on the new
  ``tb/`` after this record and apply with no offset
  (``runs/release-patches.rst``).
