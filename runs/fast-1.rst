Layout run GL1: the 1.1 GHz grade of release 2.0
=================================================

Run GL1 is a new synthesis and layout of release 1.3's function with
core_clk at 909 ps, the lanes at 3635.2 ps and ring_clk and scan shift at
100 MHz, in release 1.0's outline and pins (level ``jst_fast``, the
specification, section Speed grade at 1.1 GHz). ``make fast-final`` built
it on 2026-12-25 with eight threads; ``make fast-checks`` ran the own
checks, and sign-off run S11 (``signoff run signoff/jst_fast.toml`` with
every check of the layout, constraints and netlist, the bench checks left
out) passed 22 checks with antenna and levels not applicable. The whole
run S12 with ``--record`` follows below. Figures in this record come from
those runs unless another is named.

Sources and synthesis
---------------------

The grade's RTL is release 1.3's patched RTL (``rtl/`` with the RTL parts
of the holdoff and single-shot patches). The grade has no RTL patch of its
own (``eco/fast/fast_rtl.patch`` does not exist): every class that the
speed study found failing closed in the layout, so no hunk had a path
report to justify it, and no equivalence proof or planted fault of a patch
arises. Synthesis runs release 1.3's script with release 1.3's constraints,
so that the grade starts from release 1.3's area, and its netlist is
byte-equal to the synthesis of release 1.3's patched RTL
(``build/eco/single/synth/jst.v``): 29,932 instances with the ten macros,
6,291.83 um² of standard cells by unit. The equivalence check proved the
netlist after global placement, scan flops swapped and stitched, equal to
the grade's RTL (``make fast-equivalence``, "EQUIVALENT (exit 0)").

The design file ``grade/jst_fast.json`` is written by ``make fast-files``
(``grade/generate.py --release 1100``) from release 1.3's patched design
file. Only the core and lane clocks' periods and targets change: 0.909 ns
and 3.6352 ns, the lanes rounded down to 0.1 ps, where the bench grades of
``grade/`` round to the nearest (3.6353 ns). Its bench section (top,
files, plusargs, seconds, timescale) is release 1.3's, and the saturation
run is a bench of its own in ``signoff/jst_fast.toml``, as in release 1.3's
configuration.

Constraints and flow
--------------------

``constraints/fast/func.sdc`` and ``shift.sdc`` set the core period to
909 ps and read the speed study's constraints, whose periods, setup
uncertainties (28, 110 and 300 ps), port budgets, derates and 800 ps
crossing bound follow that one variable. The flow reads them through a
one-line file that sources the grade's file by its full path, since the
flow copies its SDC into its results folder. The layout's settings
(``flow/fast/config.mk``) are release 1.0's, read unchanged: no setting
needed to change, since the first run met timing.

Floorplan
---------

The outline follows from the netlist at 53% utilization of the L, as in
release 1.0, and came out the same: W 158.76 um, H 105.84 um. The
floorplan check gives 53.58% for the grade's floorplan DEF (within 53% ±
1 point), against 53.47% for release 1.0's; the 0.11 points are the
patched RTL's cells (4,511.3 um² of cells counted as scan flops, against
4,502.9). That leaves about 53 um² to the 54% bound, and no RTL
restructuring was taken. The ten macros stand exactly where release 1.0
has them (position and orientation, compared in the two final DEFs): no
placed path report named a macro position, since the worst macro path
keeps +30.9 ps. The table rebuild loops run from each lin table's read
data back to its own write data; their worst paths' 19 and 20 logic cells
lie at x 70.96 to 73.49 um (data table) and 75.01 to 76.90 um (reference
table), between the data table's pin edge at x 68.80 um and the reference
table's at 79.60 um.

The grade's abstract has release 1.0's SIZE and every pin with the same
layer and shape (``make compare-pins``: "pins equal: SIZE 158.76 BY
105.84, 244 pins, 271 shapes"). The comparison was seen to fail on a copy
of ``views/jst.lef`` with core_clk's pin moved by 0.144 um ("FAIL pin
core_clk: shapes ...", "pins differ: 1 differences", exit 1).

Timing by stage
---------------

================================ =========== ========== ====================
stage                            setup WNS   setup TNS  hold
================================ =========== ========== ====================
placement, ideal clocks          -25.5 ps    -73.7 ps   (not repaired)
clock trees and repair           +19.7 ps    0          +20.0 ps (margin)
global route and repair          no setup    0          136 endpoints
                                 violation              repaired
flow's final report, no derates  +24.8 ps    0          +13.1 ps (FF)
sign-off S11, 5% OCV, func SS    +30.2 ps    0          +38.6 ps SS,
                                                        +13.7 ps FF
================================ =========== ========== ====================

Detailed routing ended with 0 violations, and the global router with no
overflow. Nothing was left to mend, so no ECO stage ran on the routed
database. Sign-off S11, both modes, 5% OCV:

============ ========== ========== ========== ==========
mode         setup SS   setup TT   setup FF   hold SS / TT / FF
============ ========== ========== ========== ==========
func         +30.2 ps   +183.7 ps  +263.7 ps  +38.6 / +23.8 / +13.7 ps
shift        +278.2 ps  +451.5 ps  +547.0 ps  +38.6 / +23.8 / +13.7 ps
============ ========== ========== ========== ==========

TNS is 0 in both modes at every corner. The worst setup path at SS runs
from ``trackers[2].pj.weight_sine`` to ``trackers[2].pj.high_sum_e3``;
the worst hold at FF is a scan path, ``scan_in[5]`` into a shift input.
Sign-off's functional scan-port budget is 0.4545 ns (half the grade's core
period), and its port skew on core_clk 15.5 ps against 45.45 ps.

The trigger outputs, lane inputs and macro paths, from the study's timing
session on the grade (run ST3, below; its extraction reads about 6 ps
below sign-off's): trigger outputs +193.5 ps against the 500 ps budget,
lane inputs +2,101.6 ps against 1.4 ns, worst macro path +30.9 ps (the
data table's rebuild, read data back to write data), the pattern banks'
inputs +182.7 ps and the lane buffers' +238.2 ps.

The grade against the study's prediction (SG-6)
-----------------------------------------------

``make fast-study`` (run ST3) times release 1.3's routed layout (SE1) and
the grade's (GL1) in the study's session at SS in the functional mode with
core_clk at 909.0 ps, each with its own SPEF, and compares every class
that the study finds failing there. Read again at 909.0 ps, the study
predicts -66.3 ps and 275 failing endpoints (-66.2 ps and 273 at
909.1 ps, run ST1). The grade meets every class:

=====  ========  ============================================  ===============================  ===  ======  ==========  ======
class  unit      start register                                end register                     n    study   study SLVT  grade
=====  ========  ============================================  ===============================  ===  ======  ==========  ======
C1     pj        trackers[*].pj.cosine                         trackers[*].pj.error_cosine_e6   28   -66.3   -0.2        +27.1
C2     pj        trackers[*].pj.weight_sine                    trackers[*].pj.low_sum_e3        33   -64.9   passes      +25.4
C3     ingress   ingress.lanes[*].wptr_synchronizer.sync_second ingress.repeats                 6    -60.1   passes      +92.6
C4     pj        cfg_regs.cfg_fcw                              trackers[*].pj.phase             25   -56.4   passes      +26.9
C5     pj        trackers[*].pj.weight_sine                    trackers[*].pj.high_sum_e3       36   -55.8   passes      +24.8
C6     limit     cfg_regs.cfg_k_rms                            limit.mean_square                15   -51.6   passes      +28.1
C7     pj        trackers[*].pj.sine                           trackers[*].pj.low_sum_e3        8    -50.9   passes      +25.6
C8     pj        ingress.rec_run                               trackers[*].pj.phase             6    -42.5   passes      +31.7
C9     pj        trackers[*].pj.read_pointer                   trackers[*].pj.weight_cosine     49   -42.4   passes      +54.0
C10    ingress   ingress.phase                                 ingress.take                     4    -41.9   passes      +95.1
C11    pj        trackers[*].pj.sine                           trackers[*].pj.error_sine_e6     22   -40.4   passes      +29.3
C12    pj        trackers[*].pj.low_sum_e3                     trackers[*].pj.pred_e4           4    -38.5   passes      +43.5
C13    ingress   ingress.phase                                 ingress.word_index               1    -36.1   passes      +138.5
C14    limit     ddj.rddj_e4                                   limit.rpj_e5                     1    -30.5   passes      +58.6
C15    pj        trackers[*].pj.weight_cosine                  trackers[*].pj.high_sum_e3       6    -29.1   passes      +34.5
C16    limit     limit.rpj                                     limit.square_e7                  5    -27.9   passes      +36.8
C17    ddj       ddj.forward_third                             ddj.update_e4                    9    -22.8   passes      +39.6
C18    ingress   ingress.lanes[*].wptr_synchronizer.sync_second ingress.drops                   4    -19.4   passes      +54.6
C19    pj        trackers[*].pj.high_sum_e3                    trackers[*].pj.pred_e4           1    -16.4   passes      +63.0
C20    lin       lin.data_table.macro                          lin.data_table.macro             6    -13.1   passes      +37.9
C21    lin       lin.data_entry_e2                             lin.tie_e3                       1    -9.3    passes      +73.9
C22    pj        trackers[*].pj.read_pointer                   trackers[*].pj.weight_sine       5    -8.1    passes      +42.0
=====  ========  ============================================  ===============================  ===  ======  ==========  ======

Slack in ps at SS, 5% OCV; n is the class's failing endpoints in the study;
"study SLVT" is the study's class after its SLVT exchange. Over all 10,235
setup endpoints the study reads -66.3 ps and -6,891.3 ps of TNS, the grade
+24.8 ps and 0. Every class came out 50 to 175 ps above the study's prediction,
and C1, the one class that the study's exchange left failing (-0.2 ps),
keeps +27.1 ps. The study had predicted the closure by an SLVT exchange alone;
the grade met it with a fresh placement, timing-driven at 909 ps, and the
flow's repair (sizing, buffering and Vt swaps on failing paths), which
left the SLVT share at 19.7% where the study's exchange reached 14.9% on
release 1.3's placement. Ports and macros in the same sessions: trigger
outputs +169.2 (study) and +193.5 ps (grade), lane inputs +2,101.3 and
+2,101.6 ps, the lin tables -13.1 and +30.9 ps, the pattern banks' inputs
+74.9 and +182.7 ps. The table (``build/fast/study/compare.txt``) comes
from ``scripts/speed/grade_compare.py``, which was seen to fail on a
session at another period ("FAIL ...: core_clk at 909.0 ps, not 909.1")
and on a grade session with three endpoints of class C1 removed ("FAIL
...: an endpoint of the study that the grade does not time", exit 1).

Clock trees
-----------

By the project's clock report on GL1's final layout, without derates
(ps, insertion min to max, skew):

========= ===================== ===================== =====================
clock     SS                    TT                    FF
========= ===================== ===================== =====================
core_clk  146.0 to 190.3, 44.3  108.7 to 142.6, 33.9  88.3 to 116.9, 28.6
lane_clk0 68.3 to 81.8, 13.6    47.6 to 59.8, 12.2    36.3 to 48.6, 12.3
lane_clk1 61.6 to 67.4, 5.8     43.2 to 48.8, 5.6     33.5 to 39.3, 5.9
lane_clk2 58.5 to 63.6, 5.2     41.1 to 45.9, 4.8     31.9 to 37.0, 5.2
lane_clk3 59.0 to 64.7, 5.7     41.3 to 47.0, 5.7     32.0 to 38.0, 6.1
ring_clk  67.1 to 72.9, 5.8     48.6 to 53.0, 4.4     39.0 to 42.7, 3.7
========= ===================== ===================== =====================

Every tree is within 350 ps of insertion and 80 ps of skew at every
corner. No useful skew was applied, so no sink is skewed on purpose, and
hold at FF keeps its 10 ps uncertainty (+13.7 ps at sign-off).

Gray buses
----------

By the project's Gray-bus report, the eight buses are within 800 ps and
150 ps at every corner. The worst at SS is lane 2's write pointer into
the core, 210.1 ps late with 71.8 ps of spread; at SS the write pointers
arrive 135.2 to 210.1 ps and the read pointers 121.5 to 166.7 ps. The
0.8 ns bound on crossings and reset inputs is unchanged, and sign-off's
crossings check passed 9 of 9.

SLVT share
----------

19.7% of the 34,321 standard-cell instances are SLVT by
``scripts/slvt_share.py --by-unit`` on the final DEF, against 10.8% in
release 1.3, within 25%. The rise comes from the repair's Vt swaps on
failing paths and from the clock buffers, which are SLVT; no cell was
swapped outside a path that the repair worked on.

==================== ========= ========= ======== ===============
unit                 cells     SLVT      share    release 1.3
==================== ========= ========= ======== ===============
trackers[*] (pj)     20,012    4,749     23.7%    12.8%
lin                  1,487     356       23.9%    9.8%
top, trees, repair   5,026     1,077     21.4%    13.5%
ddj                  1,032     167       16.2%    8.4%
limit                1,779     168       9.4%     5.0%
ingress              2,562     206       8.0%     3.7%
cfg_regs             1,173     47        4.0%     2.3%
ring_stop            258       0         0.0%     0.0%
lanes[*]             986       0         0.0%     0.0%
==================== ========= ========= ======== ===============

Release 1.3's cfg_regs and limit count 180 and 110 more cells as
``eco_cfg_regs`` and ``eco_limit`` (none SLVT); the four synchronizer
units hold 8 cells.

Cells, area and utilization
---------------------------

Sign-off counts 29,922 synthesized standard cells and 29,897 logic cells
(release 1.3: 29,897), 34,321 placed cells (release 1.3: 34,765, of which
648 were spares and 108 their ties) and 4,886.1 um² of cell area; the
flow's final report gives 3,513 timing repair buffers and 837 repair
inverters, against 3,235 buffers in release 1.0. The die is 16,803 um².

Power and IR drop
-----------------

Sign-off's power check at TT on the workload run at the grade's clocks
(``test=workload`` runs core_clk at 0.909 ns), and the IR check with the
limits' scaled macro figures (1.1, 2.75 and 3.3 mW):

======================= ============ ==================
figure                  grade (S11)  release 1.3 (R8)
======================= ============ ==================
total                   81.90 mW     74.34 mW
macros                  68.89 mW     62.74 mW
combinational           5.79 mW      5.12 mW
sequential              5.08 mW      4.58 mW
clock                   2.14 mW      1.90 mW
internal                52.04 mW     47.12 mW
switching               5.39 mW      4.87 mW
leakage                 1.37 mW      1.34 mW
IR drop, VSS            1.28%        1.16% (S10)
IR drop, VDD            1.17%        1.06% (R9)
======================= ============ ==================

Release 1.3's groups come from the power check of the run that renewed
its record on the present bench (the README, section Targets). Power rose by 10.2%, as the clock;
leakage by 2%. The worst drop is 8.93 mV on VSS at the lane buffer of
lane 1 (1.28%, where the design review's estimate SG-1 gave 1.24 to
1.28%). The grid is release 1.0's. The integration notes restate the
parent's share of the 3% as 1.72% (3% less 1.28%).

The workload runs the lanes at 3.6353 ns, which the bench computes from
the core period to the nearest 0.1 ps, while sign-off's constraints take
3.6352 ns; the power check accepts the two (its period items pass), and
0.1 ps in 3.6 ns moves the lanes' power by 0.003%.

Scan, simulation and checks
---------------------------

The scan chains are built as in release 1.0: 16 chains, none mixing
clocks and none ending on a synchronizer's first stage (chains 0 to 3 of
75 flops on the lane clocks, chain 4 of 87 on ring_clk, chains 5 to 14
of 386 and chain 15 of 381 on core_clk). ``make fast-checks`` passed 7 of
7 (Gray bus, clock report, SLVT share, four-state simulation of the RTL,
the synthesis netlist and the final netlist, scan shift through every
chain of the final netlist, the constraint check of both written SDC
views, and the Liberty comparison), and the floorplan check passed.
Sign-off's early run on the placed DEF (``make fast-early``) passed
lock, placement, exceptions, constrained and sdc (27 of 27, among them
the scan ports' 0.4545 ns functional budget).

Bench at the grade
------------------

``make fast-bench`` (lock, design and bench of ``signoff/jst_fast.toml``)
passed 20 of 20 at the grade's clocks in 641 s with four jobs: one edge
record per core cycle and a trigger latency of 10 core cycles for every
strobe, as the goals ask. The skew runs ``skew_fast`` and ``skew_slow``
absorb 12 words at +200 and -200 ppm, 43.6 ns at 275 MHz (SG-2).

Whole sign-off run S12
----------------------

``signoff run signoff/jst_fast.toml --record -j 8`` on GL1 at commit
13cb7b1 took 84 minutes (04:54 to 06:17 UTC) and ended::

    SIGNOFF PASS jst_fast: 30 passed; not applicable: frozen, antenna, levels, record

and wrote the configuration's 15 figures into ``runs/signoff.csv``
(record not compared, as for a first record). Its checks, among them:

============== =========================================================================
check          result
============== =========================================================================
bench          20 of 20, the twelve runs of release 1.3's design file at 0.909 ns, the
               lanes at 3.635 to 3.637 ns
coverage       lines 99.307% (860 of 866), branches 99.11% (557 of 562)
mutants        the default draw: 30 of 30 caught, 20 of 20 in control (one more proved
               equivalent); no survivor
gatesim        24 of 24, the twelve runs on the synthesis and the final netlist from
               three random starts and all ones
faults         6 of 6: ``forward_third`` (banks), ``wait_fill_limit`` (skew_fast) and
               its second catch by markers, ``ring_request_kept`` (resets_together) and
               its second catch by ring, and ``gray_launch_far`` on GL1's final DEF at
               the grade's constraints ("wptr_synchronizer: arrivals spread over")
equiv          6 of 6, the final netlist against the grade's RTL
goals          one edge per cycle, trigger latency 10, die 16,803 um²
============== =========================================================================

The bench's lane clocks step between 3.635 and 3.637 ns, since the bench
applies each lane's ±200 ppm to its own computed period; sign-off's
bench check takes these against the design file's 3.6352 ns and passes.
There is no fault in a grade patch, as the grade has no patch.

What was not done
-----------------

* No ECO stage ran: after routing no setup, hold, slew or capacitance
  violation remained to fix, at the flow's report or at sign-off.
* No useful skew, RTL restructuring or macro move was tried, since none
  was needed; the SLVT share was left to the repair's Vt swaps.
* The grid was not changed, so the drop rose with the clock to 1.28%;
  holding 1.16% was not tried.
* The lanes' 48 ns of skew from the requirements is not absorbed (the
  specification, section Speed grade at 1.1 GHz).
