Integration notes
=================

``jst`` is one hardened block in ASAP7, an L-shaped partition whose notch
takes the PHY. It takes four lanes of edge records from the PHY on their own
recovered clocks, runs its core at 1.0 GHz and drives a trigger strobe with a
32-bit event record toward the acquisition controller. A register ring on
its own clock configures it. These notes give what the chip needs to place,
feed, clock and time the block. Figures are from layout run L13 and its
sign-off run S4 unless a line says otherwise, and ``make views`` rebuilds
every view that they rest on.

Views
-----

``make views`` writes the views into ``build/views``. ``make views-commit``
copies the text views into ``views/``, and every whole sign-off run checks
that the copies equal the ones just built.

=================== ========= ==============================================================
file                committed contents
=================== ========= ==============================================================
jst.lef             yes       abstract with the outline, the pins and the obstructions
jst_slow.lib        yes       timing model at SS 0.63 V 100 C, functional mode
jst_fast.lib        yes       timing model at FF, functional mode
jst_func.sdc        yes       functional constraints as read on the built tree
jst_shift.sdc       yes       scan shift constraints as read on the built tree
jst_gray_bus.txt    yes       Gray-bus report of the final layout at SS, TT and FF
jst.v               no        final netlist
jst_slow.spef,      no        extracted parasitics (the kit has one set of extraction rules,
jst_fast.spef                 so both hold the same values)
jst.gds             no        final layout with the kit's cells merged
=================== ========= ==============================================================

Each committed view starts with a line that says it is generated.

Release 1.1
-----------

Release 1.1 adds the trigger holdoff, register 0x0D of the configuration
ring (the interface notes, section Trigger holdoff), as an ECO on the
routed layout of release 1.0 (run E4 in ``runs/``). For the parent:

* the abstract is unchanged. The LEF that ``make eco-views`` writes
  equals ``views/jst.lef``, so the outline, pins, pin order and
  obstructions stay those of release 1.0;
* ``views/holdoff`` holds the Liberty views, the SDC of both modes and
  the Gray-bus report of release 1.1, and ``make eco-views`` writes the
  netlist, SPEF and GDS into ``build/eco/holdoff/views``;
* the constraints are those of release 1.0, and no port budget moves;
* the trigger outputs' clock-to-output arcs read later, because the
  output of each ``trig_event`` register now also drives a gate of the
  new hold select: worst late 324.9 ps at SS and 174.9 ps at FF (323.9
  and 173.6 ps before), earliest 279.3 and 155.4 ps (269.1 and 151.7
  ps). Single ports move by -4.3 to +19.5 ps at SS, the most at
  ``trig_event[10]``, whose register output net grew from 1.3 to 8.3 um.
  The ring inputs' setup reads 450.6 ps at SS (448.0 ps) and 210.2 ps at
  FF (210.0 ps); the lane arcs are unchanged and the ring outputs move by
  0.2 ps at most;
* scan chain 11 holds 392 flops, which now shifts true (even length),
  and chain 12 holds 407, still inverted, so a load of the longest
  chain takes 4.07 us; every other chain is as below;
* with ``holdoff`` at 0, its reset value, the block behaves as release
  1.0 at every port.

Release 1.2
-----------

Release 1.2 adds 54 clusters of spare cells (the specification, section
Spare cells) in the free sites of release 1.1's routed layout (run SP1 in
``runs/``), so that a later fix can be made in the metal and via layers
alone. Its logic, netlist of release 1.1's cells, placement, clock trees
and routing are release 1.1's; only the spares, their tie cells and their
54 tie nets are new. For the parent:

* the abstract is unchanged: the LEF that ``make spares-views`` writes
  equals ``views/jst.lef``;
* the SDC of both modes and the Gray-bus report equal release 1.1's in
  ``views/holdoff``. ``views/spares`` holds the Liberty views of release
  1.2, whose tables agree with release 1.1's within 0.81 ps at SS and
  0.34 ps at FF, the most at ``trig_event[17]``'s clock-to-output, with
  other breakpoints in 308 and 120 of their 1,198 tables
  (``make spares-liberty-diff``, run SP1);
* the spares add 0.97 uW of leakage at TT and draw no other current;
* the 54 spare flops stay out of the scan chains, which are release 1.1's;
* ``make spares-views`` writes the netlist, SPEF and GDS into
  ``build/eco/spares/views``. The netlist holds the spares with their
  inputs on the tie nets and their outputs open.

Release 1.3
-----------

Release 1.3 adds the single-shot trigger (the interface notes, section
Single-shot trigger), made in the metal and via layers of release 1.2's
routed layout with 13 of its spare cells (run SE1 in ``runs/``). Every cell
of release 1.2 stands where it was, fill included. For the parent:

* the abstract is unchanged: the LEF that ``make single-views`` writes
  equals ``views/jst.lef``, and the base layers and M8, M9 and their vias
  are release 1.2's;
* the SDC of both modes and the Gray-bus report equal release 1.1's in
  ``views/holdoff``. ``views/single`` holds the Liberty views of release
  1.3, whose tables agree with release 1.2's within 0.32 ps at SS and
  0.14 ps at FF, with other breakpoints in 268 of their 1,198 tables
  (``make single-liberty-diff``);
* two spare flops join the core clock trees and scan chains 10 and 12,
  which now hold 384 and 408 flops; the scan description is
  ``scan_chains.txt`` of the variant ``single``.

The acquisition controller uses the mode as follows:

1. For a single acquisition, write control with ``trig_enable``,
   ``single`` (bit 7) and ``arm`` (bit 10) at 1. Every later control write
   carries ``single`` at 1 and ``arm`` at 0, unless it re-arms.
2. Wait for trig_valid, or poll status bit 7 (``armed``) until it reads 0.
   The event is on trig_event and stays there until the next strobe.
3. To take the next acquisition, write control again with ``arm`` at 1. A
   re-arm that comes while a holdoff runs waits for the holdoff to end.
4. To leave the mode, write control with ``single`` at 0. The next
   triggering record then strobes, as in release 1.2.

A re-arm whose frame ends within 10 core cycles of an expected strobe may
leave the block armed or disarmed. The controller reads ``armed`` after
that window, or re-arms only after it has seen the strobe. With ``single``
at 0 and ``arm`` never written the block behaves as release 1.2, cycle
for cycle.

Release 2.0
-----------

Release 2.0 is a 1.1 GHz speed grade of the block, level ``jst_fast``: a new
synthesis and layout of release 1.3's function, cycle for cycle, for the
same place in the parent ("Jitter-separation trigger: specification",
section Speed grade at 1.1 GHz). For the parent, these change:

* core_clk runs at 1.1 GHz (0.909 ns) and each lane clock at 275 MHz
  (3.6352 ns, a quarter of the core clock, 200 ppm fast, rounded down to
  0.1 ps). ring_clk and scan shift stay at 100 MHz. Setup uncertainty is
  28 ps on core_clk, 110 ps on the lane clocks and 300 ps on ring_clk, and
  hold uncertainty stays 10 ps;
* the timing models are the grade's own. ``views/fast`` holds its Liberty
  views at the slow and fast corners, the SDC of both modes and the
  Gray-bus report. Note that ``views/jst_fast.lib`` is release 1.0's model
  at FF and not the grade's;
* the PHY's lane-to-lane skew budget is 12 words, 43.6 ns at 275 MHz.
  The requirements' 48 ns would be 13.2 words, which the locked ingress
  cannot absorb, so the grade misses it (the specification, section Speed
  grade at 1.1 GHz);
* a write whose frame ends within one ring period (10 ns, 11.0 core
  cycles) of an expected strobe may land before or after it, where
  section Release 1.3 gives 10 core cycles. A controller that re-arms near
  an expected strobe reads ``armed`` after that window. The lane reset
  minimum is 18.18 ns (five lane periods), and the core and ring resets
  keep 50 and 40 ns ("Interface of the jitter-separation trigger",
  section Speed grade at 1.1 GHz);
* power and IR drop, in the table below;
* the clock trees are the grade's own, from ``make fast-checks`` on layout
  run GL1 without derates, counted from the pin with the port driver as in
  section Clocks (ps):

  ========= ======= ======= ======== ======= ======= ========
  clock     SS min  SS max  SS skew  FF min  FF max  FF skew
  ========= ======= ======= ======== ======= ======= ========
  core_clk  146.0   190.3   44.3     88.3    116.9   28.6
  lane_clk0 68.3    81.8    13.6     36.3    48.6    12.3
  lane_clk1 61.6    67.4    5.8      33.5    39.3    5.9
  lane_clk2 58.5    63.6    5.2      31.9    37.0    5.2
  lane_clk3 59.0    64.7    5.7      32.0    38.0    6.1
  ring_clk  67.1    72.9    5.8      39.0    42.7    3.7
  ========= ======= ======= ======== ======= ======= ========

  At the smallest input slew of its tables, the grade's timing model gives
  core_clk's clock tree paths as 114.9 to 158.2 ps at SS and 75.2 to
  103.6 ps at FF, and a lane clock's as at most 50.2 ps at SS. Its
  clock-to-output arc of ``trig_valid`` starts at 267.6 ps at SS, where
  release 1.0's starts at 275.4 ps;
* the scan chains are the grade's own (the chain list that the flow writes
  for GL1): chains 0 to 3 hold 75 flops each on the lane clocks, chain 4
  87 on ring_clk, chains 5 to 14 386 each and chain 15 381 on core_clk,
  4,628 in all. Chains 5 to 14 are of even length, so they deliver their
  bits true, and the others inverted. A load of the longest chain takes
  3.86 us at 100 MHz.

These stay as in release 1.0:

* the outline, the notch and every pin's layer, shape and position, so
  the grade's abstract in ``views/fast`` has the SIZE and pins of
  ``views/jst.lef``;
* the supply pins, the M7 VDD and VSS straps, which the parent feeds from
  M8 through V7;
* the port budgets: trigger outputs 500 ps after core_clk's mean arrival,
  lane inputs 1.4 ns after the lane clock's edge at the pin, ring ports
  5.0 ns from ring_clk's mean arrival, and 800 ps from each reset pin to
  its first synchronizer stage. Every input is driven by a
  BUFx4_ASAP7_75t_R and every port carries 4 fF;
* the scan-port budgets, half the period of the chain's clock. In the
  functional mode that is 0.4545 ns for the core chains (1.8176 ns for
  the lane chains and 5.0 ns for the ring chain), and in shift mode
  5.0 ns.

At 1.1 GHz the cells and the macros draw about 10% more current than at
1.0 GHz, so the block's drop rises and the parent's share of release 1.3
does not hold for the grade. The grade's IR analysis takes 1.1 mW for each
lane buffer, 2.75 mW for each table and 3.3 mW for each pattern bank,
and its activity from the workload run at the grade's clocks.

====================================== ================== ================
figure                                 release 1.3        release 2.0
====================================== ================== ================
power, mW                              74.34 (R8)         81.90 (S11)
IR drop VSS, %                         1.16 (S10)         1.28 (S11)
IR drop VDD, %                         1.06 (R9)          1.17 (S11, R9)
parent's share of the 3% budget        1.84               1.72
====================================== ================== ================

The parent's share is 3% less the block's drop on its worse rail. Release
1.3's VDD drop is that of release run R9, which also read 1.16% on VSS;
releases 1.0 to 1.2 read the same. The grade's worst drop is
8.93 mV on VSS at the lane buffer of lane 1, and 8.17 mV on VDD at that of
lane 0 (sign-off run S11). So a parent that takes the grade keeps its own
drop to the block's supply pins within 1.72%, where release 1.3 left it
1.84%. The grid is release 1.0's, since its supply pins and M7 straps are
part of the slot; holding the drop at 1.16% would take about a tenth less
resistance from the supply pins to the lane buffers, which was not tried.
These figures are estimates, for the reasons of section Estimates.

Releases 2.1 and 2.2
--------------------

Release 2.1 mends the ingress's realignment after an error in the last
words of a frame, keeps the router out of the notch and measures the Gray
buses' spread with their clocks. Release 2.2 mends the realignment again,
so that it holds however often such errors come. Release 2.2 comes at
1.0 GHz (level ``jst_realign``, layout RL2) and as the 1.1 GHz grade (level
``jst_fast_realign``, layout RG2), each laid out anew for the place of
releases 1.3 and 2.0 in the parent and of release 2.1 (layouts RL1 and
RG1, commit bcf1d8d). This section gives release 2.2. For the parent,
these change against releases 1.3 and 2.0:

* after an error, markers that already wait at every head with every
  fill at 4 words or more are taken in the search cycle that sees them,
  no later than the merge would have taken them, so repeated errors no
  longer lose a whole frame ("Interface of the jitter-separation
  trigger", section Merge). Ports, registers and every other rule are
  those of release 1.3;
* no shape of the block lies in the notch (section Outline and notch);
* the timing models, SDC and Gray-bus reports are the layouts' own, in
  ``views/realign`` and ``views/fast_realign``;
* the clock trees are the layouts' own, from ``make realign-checks`` and
  ``make fast-realign-checks`` without derates (ps):

  ========= ========= ======= ======= ======== ======= ======= ========
  level     clock     SS min  SS max  SS skew  FF min  FF max  FF skew
  ========= ========= ======= ======= ======== ======= ======= ========
  1.0 GHz   core_clk  154.9   188.6   33.7     94.0    118.0   24.0
  1.0 GHz   lane_clk0 62.5    75.5    13.1     33.9    43.7    9.9
  1.0 GHz   lane_clk1 63.8    75.6    11.8     34.5    44.1    9.5
  1.0 GHz   ring_clk  65.7    71.2    5.6      38.6    42.3    3.7
  1.1 GHz   core_clk  141.4   179.9   38.4     85.6    112.2   26.6
  1.1 GHz   lane_clk0 65.2    79.4    14.2     34.7    47.3    12.6
  1.1 GHz   ring_clk  67.7    73.0    5.3      39.2    42.7    3.5
  ========= ========= ======= ======= ======== ======= ======= ========

  The other lane clocks lie within these at both corners;
* the scan chains are the layouts' own, with the lengths of release 2.0's
  (75 flops on each lane clock, 87 on ring_clk, ten of 386 and one of 381
  on core_clk, 4,628 in all);
* power and IR drop, in the table below.

These stay as in release 1.3 at 1.0 GHz and release 2.0 in the grade: the
outline, the notch and every pin (each abstract has the SIZE and pins of
``views/jst.lef``), the supply pins and M7 straps, the port and scan-port
budgets, the clocks' periods and uncertainties and the lane skew budget
(12 words, 48 ns at 1.0 GHz and 43.6 ns in the grade).

The power comes from the runs that recorded the sign-off figures of RL2
and RG2, with the activity of the workload run at each level's clocks and
the macros' figures of the limits (scaled by 1.1 in the grade, as for
release 2.0). The drop comes from the whole sign-off runs S19 and S20.

====================================== ================== ================
figure                                 jst_realign (S19)  jst_fast_realign
                                                          (S20)
====================================== ================== ================
power, mW                              74.40              81.79
IR drop VSS, %                         1.16               1.28
IR drop VDD, %                         1.06               1.17
parent's share of the 3% budget        1.84               1.72
====================================== ================== ================

The worst drop of both layouts is on VSS at the lane buffer of lane 1
(8.14 mV on RL2, 8.93 mV on RG2), and on VDD at that of lane 0. The drops
round to those of release 1.3 at 1.0 GHz and release 2.0 in the grade, so
their parent's shares stand.

These figures are estimates, for the reasons of section Estimates.

Outline and notch
-----------------

The bounding box is 158.76 um by 105.84 um, with its origin at the lower
left corner. The block is the L that remains when the south-west quarter is
taken out, and the notch (x < 79.38 um, y < 52.92 um) belongs to the PHY.
The abstract's SIZE is the bounding box, because the kit defines no OVERLAP
layer. The notch shows only as the absence of obstructions, so the parent
must let the PHY into the block's bounding box there.

The abstract obstructs M1 to M7 over the L alone, as two rectangles per
layer:

* x from 0 to 158.76 um, y from 52.92 to 105.84 um (the north half);
* x from 79.38 to 158.76 um, y from 0 to 52.92 um (the south-east quarter).

M8 and M9 are not obstructed anywhere, so the parent may route and strap
over the whole block on them. Nothing is obstructed in the notch. The M7
obstruction also covers the block's own M7 supply straps, which the parent
reaches only from M8 through V7.

From release 2.1 the notch holds nothing of the block. No wire, via,
special wire, pin, fill or cell of the final layout covers area with
x < 79.38 um and y < 52.92 um, which the notch check of ``make checks``
verifies on each final DEF. The block's shapes reach the notch only at the
face lines y = 52.92 um and x = 79.38 um, where they are the lane pins and
the block's own wires over them, on M3 at the north face and M4 at the
east face, and none crosses a face line. The GDS also holds two boxes on
layers that are no mask layers of the kit: the bounding box on 235/0 (the
cell outline) and the notch on 31/0 (the marker of its placement
blockage). The parent's stream-out may drop both.

Releases 1.0 to 2.0 were routed with the notch's blockages two tracks
short of the faces. The final layouts of releases 1.0 to 1.3, rebuilt
byte-equal to release run R6's at commit 8e81d2a, hold 24 shapes of four
of the block's own nets (``_0032_``, ``_0039_``, ``_0046_`` and
``_0051_``, wires and vias on M2 to M7) in the notch, all within 41 nm of
its faces near the bend; the notch check lists them. A parent that takes
one of those releases must keep the PHY and its own wires that far from
the faces there. Release 2.0's final layout holds none.

Pins
----

Every signal pin is a rectangle 0.24 um deep, inside the L at its face. The
lane pins stand on the notch's faces in PHY bit order, which runs along the
notch edge from the west die edge to the bend and on to the south die edge.
Lanes 0 and 1 therefore ascend from west to east on the north face, and
lanes 2 and 3 from north to south on the east face. Each lane group is data
bits 0 to 19, the lane clock, data bits 20 to 39 and the lane reset. The
trigger pins face the acquisition controller on the east edge, bit 0 to the
south. The core clock, the ring and the scan ports stand on the north edge.

The table below is written from the abstract by ``make pin-table``.
Positions are pin centres along the face, in um from the block's origin.
The pitch of the M3 pins varies by one track where the 0.384 um spacing
falls between M3 tracks.

.. include:: pin_table.inc

Supplies
--------

VDD and VSS are the block's M7 straps, which run north to south over the
whole height of the L where it stands (the shorter span is over the
north half, above the notch). The parent must drop onto every strap from
an M8 strap of the same net through V7. Inside the block the grid runs
from M7 down through M6 and M5 straps to the M1 and M2 rails, and the
macros' M4 supply bars join the M5 straps above them.

Clocks
------

The block has six clocks, each with its own tree from its pin. The table
gives the insertion delay and skew over every register and macro clock pin
of each clock, from ``make clock-report`` on run L13 without derates. The
figures count from the pin with the BUFx4_ASAP7_75t_R driver that our
constraints put on every input, which adds 25 to 36 ps at SS.

========= ======= ======= ======== ======= ======= ========
clock     SS min  SS max  SS skew  FF min  FF max  FF skew
========= ======= ======= ======== ======= ======= ========
core_clk  154.7   198.7   44.0     89.4    128.4   39.0
lane_clk0 68.0    80.1    12.1     36.3    47.5    11.2
lane_clk1 62.4    72.0    9.6      33.9    41.9    8.0
lane_clk2 58.5    63.7    5.2      32.1    37.0    5.0
lane_clk3 59.5    66.3    6.8      32.2    38.9    6.6
ring_clk  58.9    64.5    5.6      34.5    37.8    3.4
========= ======= ======= ======== ======= ======= ========

Times are in ps. The PHY's launch budget assumes at most 350 ps of lane
clock insertion. The lane trees insert at most 80.1 ps at SS (lane_clk0),
which leaves 270 ps of that budget unused.

The timing model gives each clock's insertion as min and max clock tree
paths, from an ideal edge at the pin and without the port driver. At SS
these are 118.4 to 163.3 ps for core_clk and at most 48.9 ps for a lane
clock, and at FF 75.2 to 114.1 ps for core_clk. A parent's tree builder
reads them to balance the block against its other sinks. While the parent's
clocks are still ideal, a timing tool takes the clock tree path off the
model's clock-to-output arcs, so the trigger outputs read about 160 ps
less at SS than the 323.9 ps of the arc. With propagated clocks the whole
arc counts.

Port budgets
------------

The constraints of both modes stand in ``views/`` with every budget
resolved on the built tree. A budget that counts from a clock's mean
arrival names, as its reference pin, the register clock pin nearest that
mean (for core_clk, ``cfg_regs.events[0]$_SDFFE_PP0P_/CLK``).

=============================== ====================================== ===========================
ports                           functional                             scan shift
=============================== ====================================== ===========================
lane_data0..3                   input 1.4 ns after the lane clock's    800 ps bound, no hold
                                edge at the pin, both min and max
ring_data_in, ring_frame_in     input 0 to 5.0 ns from ring_clk's      800 ps bound, no hold
                                mean arrival
ring_data_out, ring_frame_out   output 0 to 5.0 ns from ring_clk's     800 ps bound, no hold
                                mean arrival
trig_valid, trig_event[31:0]    output 0 to 0.5 ns from core_clk's     800 ps bound, no hold
                                mean arrival
scan_in, scan_out               half the period of the chain's clock   0 to 5.0 ns
                                (2.0 ns lanes, 5.0 ns ring, 0.5 ns
                                core), from its mean arrival
scan_en                         held at 0                              held at 1
core_rst_n, lane_rst_n0..3,     800 ps from the pin to the first       the same
ring_rst_n                      synchronizer stage, no hold
=============================== ====================================== ===========================

Every input is driven by a BUFx4_ASAP7_75t_R and every port carries 4 fF.
Functional periods are 1.0 ns for core_clk, 3.9992 ns for the lane clocks
and 10 ns for ring_clk, and every clock runs at 10 ns in shift mode. Setup
uncertainty is 3% of each period and hold uncertainty 10 ps.

The timing model holds these arcs at the ports, from ``make
liberty-compare`` on run L13. Setup and hold are the margins that the data
at the pin needs around the clock edge at its pin. Late and early are the
clock-to-output times with the 4 fF load.

============= ====== ======= ======= ===============
ports         arc    SS      FF      against clock
============= ====== ======= ======= ===============
lane_data0    setup  14.1    -1.2    lane_clk0
lane_data0    hold   34.1    28.0    lane_clk0
lane_data1    setup  18.0    2.8     lane_clk1
lane_data1    hold   30.9    24.9    lane_clk1
lane_data2    setup  23.8    5.8     lane_clk2
lane_data2    hold   24.1    20.4    lane_clk2
lane_data3    setup  21.2    4.1     lane_clk3
lane_data3    hold   27.3    22.9    lane_clk3
ring inputs   setup  448.0   210.0   ring_clk
ring inputs   hold   -23.9   -1.1    ring_clk
trigger       late   323.9   173.6   core_clk
trigger       early  269.1   151.7   core_clk
ring outputs  late   267.0   129.0   ring_clk
ring outputs  early  203.7   104.8   ring_clk
============= ====== ======= ======= ===============

Times are in ps, the worst of each group. The lane data therefore has more
than 2.4 ns of setup margin and 1.3 ns of hold margin at the PHY's 1.4 ns
launch. Note that the model's setup and hold arcs carry the block's 5%
derates, while its clock-to-output arcs do not. A parent that derates cell
delays by 5%, as our constraints do, gets the block's own clock-to-output
times back (323.9 ps × 1.05 = 340.1 ps for the trigger at SS, against
339.8 ps in the block's own timing). It must not derate the model's timing
checks a second time. An output pin's capacitance stands for its wire
inside the block. A timing tool adds it to the parent's load, and the
delay tables count it in their load axis.

Resets
------

Each reset input is synchronized into its own domain by two stages and
acts synchronously, so it has no timing relation to any clock at the pin.
Assertion and release take effect two to three cycles of the domain's
clock after the input changes. The minimum lengths come from "Interface
of the jitter-separation trigger", section Resets:

============ ========== ==================================================
reset        minimum    reaches
============ ========== ==================================================
core_rst_n   50 ns      the core, each lane domain and the ring domain
lane_rst_nN  20 ns      lane N's domain and the core's side of its buffer
ring_rst_n   40 ns      the ring domain
============ ========== ==================================================

No port accepts a transfer while the logic behind it is in reset. Lane
words that arrive before lane N's synchronized reset releases are not
written, and the ingress realigns at the next markers.

Scan
----

Every functional flop is on one of 16 chains, and no chain mixes clocks.
Shift mode runs every clock at 100 MHz with scan_en high and the resets
inactive, so a load of the longest chain (383 flops) takes 3.83 us. Chain
N runs from ``scan_in[N]`` to ``scan_out[N]``. Each stage shifts through an
inverting output, so a chain of odd length delivers its bits inverted.

========= ========== ======================= ===== ==================
chains    ports      clock                   flops scan_out
========= ========== ======================= ===== ==================
0 to 3    [0] to [3] lane_clk0 to lane_clk3  75    inverted
4         [4]        ring_clk                87    inverted
5 to 14   [5] to     core_clk                383   inverted
          [14]
15        [15]       core_clk                376   not inverted
========= ========== ======================= ===== ==================

The lengths come from the chain list that the flow writes for run L13. The
scan shift simulation of the project's checks shifts a pattern through
every chain of the final netlist. Capture is not simulated.

Power and IR drop
-----------------

The requirements allow a static IR drop of 3% per rail over the whole
chip, and the drops of the levels add. The block's own drop is measured
by the sign-off run with the grid fed at its M7 straps, so the parent's
grid down to those straps may drop no more than the rest.

==================================== ===================
figure                               value
==================================== ===================
block power at the workload, TT      74.3 mW
of which the ten macros              62.7 mW
IR drop on VDD                       1.06 % (7.45 mV)
IR drop on VSS                       1.16 % (8.14 mV)
share of the 3% left to the parent   1.84 %
==================================== ===================

The power is the sign-off command's, from the bench's sustained workload
at 1.0 GHz at the typical corner. A macro's power is what its view states
plus what the limits assign to it for the IR analysis (1 mW for each lane
buffer, 2.5 mW for each table and 3 mW for each pattern bank, 21 mW in
all). The drop is static, with every M7 strap held at the supply, and its
worst point on each rail lies at a lane buffer in the north-west quadrant
(lane 0 for VDD, lane 1 for VSS). The parent's grid, from its bumps down
to the block's M7 straps, may drop at most 1.84% on the worse rail, less
any margin that the chip keeps.

Estimates
---------

The SRAM macros come with typical views only, which every corner uses
with twice the derate of the cells. These figures are therefore
estimates:

* the power and IR drop above;
* the timing of every path into or out of a macro, which the port arcs
  above do not include;
* the clock insertion at the 14 macro clock pins of core_clk and the lane
  buffers' write clock pins, which load the trees with the typical pin
  capacitance.

The port arcs, the pin positions, the outline and the supply straps rest
on the final layout alone.

Checks of the views
-------------------

* ``make sdc-check`` reads each hand-off constraint file in a timing session
  of its own on the final netlist and shows that every port is
  constrained and nothing matches no object ("Project checks", section
  Hand-off constraints).
* ``make liberty-compare`` holds every arc of the two timing models to the
  block's own timing of the same paths ("Project checks", section Timing
  models).
* The sign-off command's rebuilt check compares each committed view with
  the one just built, on every whole run.

Two consecutive ``make views`` runs gave byte-identical text views. No
run here has used the abstract in a parent's placement or routing, or
read the netlist and SPEF views in a parent's timing.
