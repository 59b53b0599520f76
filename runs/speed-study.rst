Speed study of release 1.3 at 1.1 and 1.2 GHz
=============================================

Release 1.3 (run SE1) is signed off with core_clk at 1.0 GHz. Its routed
layout was timed, unchanged, with core_clk at 909.1 ps (1.1 GHz) and 833.3 ps
(1.2 GHz), to find which faster speed grade the design can reach with its
function unchanged cycle for cycle. ``make speed-study`` runs it (the
Tools notes, section Speed study, name its tools and files), and its two
speeds are runs ST1 (909.1 ps) and ST2 (833.3 ps) of the runs table. Every
figure below comes from ``build/speed/summary.txt``,
``build/speed/f1100.txt`` and ``build/speed/f1200.txt`` of the run of
2026-12-24, or from the path reports beside them in
``build/speed/<speed>/<mode>_<corner>/``.

Setup
-----

Each speed, mode and corner is one timing session on SE1's final DEF, with
5% OCV from the constraints' derates and propagated clocks. The slow and
fast corners read the SPEF of SE1's views. The typical SPEF was extracted
for the study from the final DEF with the rules of the flow's final
report, and it equals the views' SPEF net by net (37,352 nets, 29.7193 pF,
largest difference 0.0000 fF), since the kit has one set of extraction
rules.

The constraints are ``constraints/speed/func.sdc`` and ``shift.sdc``, with
the core period as a variable:

========= ============ ============= ============ ================== ===========
speed     core_clk     lanes         ring_clk     setup uncertainty  hold
========= ============ ============= ============ ================== ===========
1.0 GHz   1000 ps      3999.2 ps     10 ns        30, 120, 300 ps    10 ps
1.1 GHz   909.1 ps     3635.6 ps     10 ns        28, 110, 300 ps    10 ps
1.2 GHz   833.3 ps     3332.5 ps     10 ns        25, 100, 300 ps    10 ps
========= ============ ============= ============ ================== ===========

A lane runs at four core periods less 200 ppm, rounded down to 0.1 ps.
Scan shift runs every clock at 100 MHz at every speed, so the shift
constraints do not change. The port budgets stay as they are, with 500 ps
of output delay on the trigger and event outputs from the mean clock
arrival, lane inputs 1.4 ns after the lane clock at the pin, and the ring
ports at 5.0 ns. At 1000 ps the study's constraints time all 122,940
endpoint slacks (both modes, three corners, setup and hold) exactly as
release 1.3's own constraints do.

The 800 ps crossing and reset bound does not scale. It is the specification's
bound on the Gray pointer buses, and the two conditions that it must meet
still hold at 1.2 GHz:

* The lane buffer fill bound ("Jitter-separation trigger: specification",
  section Memories) needs a crossing plus two core cycles to stay below
  one lane period, and 0.8 + 2 x 0.8333 = 2.47 ns lies below 3.33 ns.
* A Gray read pointer changes at most once a core cycle, so each code must
  settle within one core period, and 800 ps lies below 833.3 ps. Above
  1.25 GHz the bound would have to shrink.

The bounded paths keep 535.9 ps at SS at every speed.

The study reads 22.7 ps of setup slack at SS on release 1.3 at 1.0 GHz,
where sign-off run S10 read 29.1 ps. Sign-off extracts its own parasitics,
so the study is about 6 ps pessimistic against it.

Results
-------

All figures are at SS in the functional mode unless named.

=========================== ========== ========== ===========
figure                      1.0 GHz    1.1 GHz    1.2 GHz
=========================== ========== ========== ===========
setup WNS (ps)              +22.7      -66.2      -139.0
setup TNS (ps)              0          -6,863.9   -50,127.5
failing endpoints           0          273        1,018
classes (start to end)      0          22         40
own loops failing           0          3          10
setup WNS at TT / FF (ps)   +243.5 /   +154.6 /   +81.8 /
                            +334.1     +245.2     +172.4
hold WNS at FF (ps)         +13.9      +13.9      +13.9
trigger outputs (ps)        +258.2     +169.3     +96.5
lane inputs (ps)            +2,455.3   +2,101.7   +1,808.6
worst macro path (ps)       +75.9      -13.0      -85.8
scan shift, SS / FF hold    +295.7 /   +295.7 /   +295.7 /
                            +13.9      +13.9      +13.9
=========================== ========== ========== ===========

Only core_clk fails. The lane clocks keep at least 1,344.8 ps at 1.2 GHz,
ring_clk 4,185.3 ps and the bounded crossings 535.9 ps. No path fails at
TT or FF, and hold does not change with the period (core_clk 13.9 ps, lane
clocks 16.0 to 18.9 ps and ring_clk 19.8 ps at FF, in both modes).

The failing endpoints by unit:

=========== ============= =========== ============= ============
unit        1.1 GHz fail  WNS (ps)    1.2 GHz fail  WNS (ps)
=========== ============= =========== ============= ============
pj          221           -66.2       514           -139.0
ingress     15            -60.0       352           -132.8
limit       21            -51.5       53            -124.3
ddj         9             -22.7       19            -95.5
lin         7             -13.0       79            -85.8
cfg_ring    0                         1             -51.6
=========== ============= =========== ============= ============

The failing paths are cell delay. At 1.2 GHz the worst path of each class
holds 10 to 25 cells, with 571 to 835 ps of cell delay and 1 to 24 ps of
wire, so placement can win little. Most are arithmetic built from ripple
carries. The worst (``trackers[*].pj.cosine`` to ``error_cosine_e6``, the
E6 product) runs through 10 full-adder and majority cells that take 410 of
its 821 ps of cell delay, and 19 of its 25 cells are already SLVT.

Port and macro paths
--------------------

The trigger and event outputs meet at both speeds. At 1.2 GHz the worst,
``trig_event[10]``, is clocked 188.9 ps into the tree, 31.5 ps after the
mean arrival, and takes 112.1 ps from clock to output and 77.1 ps through
its two cells and wire to the east edge. The budget after the mean arrival
is 833.3 - 500 - 25 + 8.9 (pessimism removal) = 317.2 ps, and the path
uses 31.5 + 112.1 + 77.1 = 220.7 ps of it, which leaves 96.5 ps. A clock
branch of their own is not needed for the output registers.

The lane inputs arrive 1,443.5 to 1,449.7 ps after the lane clock edge and
keep 1,808.6 ps at 1.2 GHz.

Every macro has a typical view only, with a 10% derate, so its figures are
estimates. The access time is 239.8 ps and the setup 50.0 ps. At 1.2 GHz
the lane buffers keep at least 176.0 ps, the pattern banks' reads 350.7 ps
and their write mask 2.2 ps. The two linearization tables fail, because
the rebuild writes the centers of a word in the cycle after its read, so
the path runs from a table's read data back into its own write data.

::

                33.5    3.6  173.3 ^ lin.data_table.macro/clk (fakeram7_256x32)
     7    9.0   10.8  239.8  413.1 ^ lin.data_table.macro/rd_out[18] (fakeram7_256x32)
                30.0    0.7 1017.4 v lin.data_table.macro/wd_in[24] (fakeram7_256x32)
                      -25.0  959.7   clock uncertainty
                       21.9  981.6   clock reconvergence pessimism
                      -50.0  931.6   library setup time
                             -85.8   slack (VIOLATED)

It fails by 13.0 ps at 1.1 GHz and 85.8 ps at 1.2 GHz (data table), and by
58.1 ps at 1.2 GHz (reference table).

SLVT exchange
-------------

Each slow functional session also tries, on the design that it holds, to
take every standard cell of every failing path to its SLVT twin, round by
round, with the footprint and wires unchanged. The design starts at 3,740
SLVT cells of 34,765 (10.8%), against the 25% limit.

======================== ==================== =================== ====================
figure                   1.1 GHz              1.2 GHz, within 25% 1.2 GHz, whole
======================== ==================== =================== ====================
rounds                   5                    8                   18
cells exchanged          1,439                4,888               5,286
SLVT share               14.9%                24.8%               26.0%
setup WNS (ps)           -0.1                 -74.2               -74.2
setup TNS (ps)           -0.1                 -4,893.5            -4,297.4
failing endpoints        1                    245                 224
hold SS / TT / FF (ps)   15.2 / 10.9 / 4.1    10.2 (SS only)      10.1 / 7.7 / 3.9
======================== ==================== =================== ====================

What is left after the whole exchange is all SLVT, so it is the delay of
those paths at the library's fastest cells.

What would meet each class
--------------------------

The failing classes are grouped by their structure. For each, the reports
give the end register's own loop (a register that feeds itself, which no
retiming or skew can move), the worst slack of the stages before and after
it, and the class after the whole exchange (the remedies table in each
speed's report). Each figure below is the worst of the family's classes,
and a range spans them.

================  =======  =======  ========  ==========  ===========  ================  ================  ======================
family            1.1 GHz  1.2 GHz  own loop  loop after  class after  stage before      stage after       classes
                  WNS      WNS
================  =======  =======  ========  ==========  ===========  ================  ================  ======================
pj products       -66.2    -139.0   none      none        -74.2        -71.4 to +632.1   -58.0 to +144.7   C1, C2, C5, C7, C11,
                                                                                                           C12, C15, C19
pj weights        -42.3    -115.1   -20.8     +91.7       -39.6        +209.1            -137.6 to -133.1  C9, C22
pj phase          -56.3    -129.1   -68.6     +47.7       -5.5         -122.7 to +226.0  -128.9 to -42.2   C4, C8, C23, C26
ingress merge     -60.0    -132.8   -8.8      +81.2       passes       +330.5 to +412.4  -85.0 to +359.5   C3, C10, C13, C18,
                                                                                                           C30, C32, C33, C36 to
                                                                                                           C40
mean square       -51.5    -124.3   -94.4     -20.8       -38.5        +262.8            -94.4             C6
limit, ddj paths  -30.4    -103.2   +653.3    +653.5      passes       -46.7 to +594.9   -98.0 to +660.7   C14, C16, C35, C38
ddj update        -22.7    -95.5    -89.3     -21.9       -24.3        +333.0 to +333.6  -71.3 to +5.0     C17, C31, C34
table rebuild     -13.0    -85.8    -85.8     -59.9       -59.9        own loop          own loop          C20, C28
table read        passes   -63.1    -8.7      +91.0       passes       -85.8 to -58.1    +114.2 to +124.9  C24, C25
lin TIE           -9.2     -82.0    none      none        -28.4        +468.6 to +472.3  +63.9 to +140.4   C21, C27
cfg read-back     passes   -51.6    +571.1    +571.1      passes       +220.1            +548.8            C29
================  =======  =======  ========  ==========  ===========  ================  ================  ======================

All figures are in ps at SS. The own loop is that of the end registers,
before and after the exchange, and the class after the exchange is its
worst endpoint then. The two table loops are -85.8 and -58.1 ps, and -59.9
and -49.4 ps after the exchange.

At 1.1 GHz the SLVT exchange alone meets every class but one endpoint of
the E6 product (``trackers[*].pj.cosine`` to ``error_cosine_e6``, -0.1 ps,
all 25 cells SLVT). Its class keeps at least 167.9 ps in the stage after
it and 72.0 ps of hold at FF on the data inputs, so a capture clock
delayed by a few ps, or one larger cell, closes it. The three loops that
fail at 1.1 GHz (mean square -21.6 ps, ddj update -16.5 ps, data table
-13.0 ps) pass after the exchange, by 13.7, 29.5 and 6.3 ps. The exchange
uses 14.9% of the instances, leaves 4.1 ps of hold at FF, and moves no
cell or wire, only the threshold of 1,439 cells. The trees, the crossings
and the ports are untouched, so the insertion, skew, Gray-bus, latency and
throughput targets stand as in release 1.3.

At 1.2 GHz the share limit is reached first. The exchange within 25%
leaves 245 endpoints and -74.2 ps, and the whole exchange, over the limit,
still leaves 224. The classes then split as follows.

* Retiming within a stage can meet the feed-forward classes with the
  function unchanged. The E6 products keep +95.1 ps (cosine) and +107.7 ps
  (sine) in the stage after them, which their -74.2 and -67.2 ps after the
  exchange fit if the product's final carry moves into E7. The TIE classes
  keep +468.6 ps in the stage before. The ingress classes pass only after
  the whole exchange, which overruns the share, but they keep 330.5 ps or
  more in the stage before them, so retiming can stand in for part of the
  exchange.
* Useful skew fits where the stage after has room. A capture delayed by
  the deficit fits at 33 of the 53 E6 cosine endpoints with their data
  inputs' hold at FF (72.0 ps), but at only 6 with their scan inputs as
  they are (19.2 ps of hold), so the others need a hold buffer on the scan
  input.
* The pj weights (own loop +91.7 ps after the exchange) and the phase
  accumulator (+47.7 ps) meet with SLVT cells. The weights' class fails by
  39.6 ps through the queue head's select on ``read_pointer``. It can be
  met by a head register loaded a cycle early, which must take the entry
  written in that same cycle by a bypass. That retiming was not modelled.
* The mean square (loop -20.8 ps after the exchange) and the ddj update
  (loop -21.9 ps, the specification's known risk of a three-operand update
  with no stage to spare) need restructured arithmetic with every cell
  SLVT. Their worst paths after the exchange, from ``cfg_k_rms`` and from
  ``forward_second``, are 23 and 24 cells of 748 and 719 ps. Whether a
  carry-save form of either loop saves 22 ps was not shown.
* The two table rebuild loops fail by 59.9 and 49.4 ps with all of their
  20 and 15 cells SLVT (572 and 563 ps of cells after 240 ps of access and
  before 50 ps of setup). A macro that feeds itself can be neither retimed
  nor skewed, and its access and setup are the view's. Restructuring would
  have to take 60 of the 572 ps out of logic that is already SLVT, and the
  study shows no way to do it. A change of function meets them, with the
  rebuild writing each word two cycles after its read. That lengthens a
  calibration and so changes what the status registers show cycle by
  cycle.

The trigger outputs (+96.5 ps), the lane inputs and the bounded crossings
meet at 1.2 GHz without any change.

Verdict
-------

1.1 GHz is reachable with the function unchanged. An SLVT exchange of
1,439 cells (14.9% of the instances) leaves one endpoint 0.1 ps short,
which a few ps of useful skew close, and hold stays positive at every
corner. The study's extraction reads about 6 ps below sign-off's at 1.0
GHz.

1.2 GHz is not reachable with the function unchanged on this evidence. The
SLVT share runs out at -74.2 ps, and two table rebuild loops through their
macros fail by 49 to 60 ps with every cell SLVT, which no retiming, skew
or placement moves. The mean-square and ddj update loops would also need
arithmetic that is 21 to 22 ps faster than all-SLVT cells give.

Not run
-------

* The sign-off command at either speed. Its configurations hold release
  1.3's limits, and the study changed no layout to sign off.
* The SLVT exchange, retiming and useful skew were not applied to a
  layout. The exchange is a what-if inside the timing sessions, without
  hold repair, and its hold figures come from the same sessions.
* No new synthesis or layout at 909.1 or 833.3 ps, which would show what
  restructured arithmetic and repair at the faster clock give.
* IR drop and power at the faster clocks.
* The project's clock, Gray-bus and SLVT share checks, since no layout
  changed. The trees and the crossings are the release's, the bounded
  paths keep 535.9 ps at every speed, and the share after an exchange is
  the sessions' own count.