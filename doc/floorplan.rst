Floorplan
=========

The block is an L. Its bounding box is W by H with W = 1.5 H, and the
south-west quarter (x < W/2, y < H/2) belongs to the PHY. We size the L
from the netlist, so that standard cells and macros fill 53% of its area,
and place pins, macros, grid, taps and scan by scripts that find every
object by query. The figures below come from the synthesis with five
trackers (29,890 cells) and the layout runs that each names, which the
records in runs/ describe.

Outline
-------

The area of the L is 0.75 W H = 1.125 H². With A the cell area and M the
macro area,

    H = sqrt((A + M) / (0.53 × 1.125))

rounded to a step of 1.08 um. The step keeps H/2 on whole rows (0.27 um)
and W/2 on whole sites (0.054 um), so the notch edges lie on the
placement grid. Flops are counted at the area of the scan flop that
replaces them, because the swap follows the floorplan directly.

H is never less than 2 × (33.6 + 16.8) = 100.8 um, rounded up to
101.52 um, because the north-west quadrant must hold a pattern bank above
a lane buffer (see Macros). A netlist with less than about 3,795 um² of
cells would keep that outline and fall under 52%, which the check
reports. This run asks for 105.84 um by area.

==================================== ===============
figure                               value
==================================== ===============
cells, flops counted as SDFH         4,502.9 um²
macros (ten)                         2,234.4 um²
H                                    105.84 um
W                                    158.76 um
area of the L                        12,602.4 um²
utilization of the L, from the query 53.46%
utilization of the L, floorplan DEF  53.49%
==================================== ===============

The check holds the floorplan to 53% within 1 point. One step of H moves
the area by about 2%, so rounding moves the utilization by half a point
at most, and the floorplan's own repair moves it by less. The core is inset 1.08 um from every die edge and from both
notch faces, and the pins sit in that margin.

Quadrants
---------

=============== ===================================================================
quadrant        use
=============== ===================================================================
south-west      the notch, with a blockage on every routing layer (M1 to M9), a hard
                placement blockage and no rows
north-west      the four pattern banks along the north edge, the data table
                beside them, and lanes 0 and 1 with their buffers along the
                notch's north face
north-east      the reference table, just east of the bend on the north edge
south-east      lanes 2 and 3 with their buffers along the notch's east face, in the
                west strip
north edge      core, ring and scan pins, east of the macros
east edge       the trigger pins, centred
=============== ===================================================================

Rows that would enter the notch start again at x = W/2 + 1.08 um (196
rows in this run). Only the lane logic is held to a region (see Lane
zones). The placer draws each other unit toward its macros and pins, so
the lin and ddj logic gathers below the north row, and the trackers and
limit unit fill the east half, as the picture in "Floorplan and
placement runs" shows.

Pins
----

Every pin is a rectangle on a routing track, 0.24 um deep, and
neighbouring pins stand 0.384 um apart. On the notch's north face the
pins go to the nearest M3 track, so their spacing there varies from 0.360
to 0.396 um. PHY bit order means that the
bits ascend along the notch edge as it is walked from the west die edge
to the bend and on to the south die edge. So lanes 0 and 1 ascend from
west to east and lanes 2 and 3 from north to south. Each lane group is
data bits 0 to 19, the lane clock, data bits 20 to 39 and the lane
reset, so the clock sits in the middle of its group.

=================================== =============== ===== ===================================
ports                               edge            layer centre or start
=================================== =============== ===== ===================================
lane 0 group                        notch north     M3    x = 0.22 W/2 = 17.5 um
lane 1 group                        notch north     M3    x = 0.53 W/2 = 42.1 um
lane 2 group                        notch east      M4    y = 0.72 H/2 = 38.1 um
lane 3 group                        notch east      M4    y = 0.28 H/2 = 14.8 um
trig_event[0..31], trig_valid       east            M4    centred on y = H/2, bit 0 south
core_clk, core_rst_n                north           M5    from x = 0.6 W = 95.3 um
ring_clk, ring_rst_n, ring data     north           M5    east of the core pins
scan_en, scan_in[i], scan_out[i]    north           M5    east of the ring pins, in pairs
VDD, VSS                            M7 straps       M7    the grid's straps
=================================== =============== ===== ===================================

The notch's north face takes its pins on M3, because the M5 straps run
down to the edge of the keep-out there. A lane group is 42 pins, or
15.7 um, and lanes 0 and 1 stand far enough apart that the lane 1 buffer
fits west of its group without covering the pins of lane 0. With the
centres at a quarter and a half of the face, as first planned, the lane 1
buffer covered the last nine pins of lane 0 once the outline grew with
the fifth tracker (run L1), and the floorplan now stops on that case. The pins on the notch faces lie
inside the bounding box on the notch edges, and are written as pin boxes
directly.

Macros
------

The tables and banks stand in three facing pairs along the north edge.
In each pair the west macro is MY (pins east) and the east macro R0 (pins
west), so both pin edges open onto one logic channel of 10.8 um. The
fakeram LEFs put every signal pin on the west edge in R0, on M4, and the
scripts read the pin edge from the LEF.

The row runs east from the core's west edge: the two bank pairs back to
back, 2.16 um apart, then the table pair. With full channels it is

    6 × 8.36 + 3 × 10.8 + 2 × 2.16 = 86.88 um

wide and ends at x = 87.96 um, 8.6 um past the bend, while the quadrant
is only W/2 − 1.08 = 78.3 um wide. The layouts up to L10 kept the row in
the quadrant and gave each channel what was left, 7.938 um, and the ddj
logic between the banks was then the most crowded place of the block. The
table pair is the one that crosses the bend, because the ddj logic must
stay between its four banks, while the tables only need to stay near the
bend, where the merged records leave the ingress. The north pins therefore start at 0.6 W = 95.3 um,
and the floorplan stops if the row ends within 5 um of them.

The quadrant is also short. A bank is 33.6 um tall and a lane buffer
16.8 um, so lanes 0 and 1 fit under the bank pairs only if
H/2 ≥ 33.6 + 16.8 = 50.4 um, that is H ≥ 100.8 um. The north row
therefore stands flush with the die's north edge. The band left between
the notch face and the banks (2.52 um at H = 105.84 um) is split, up to
one margin: lanes 0 and 1 stand 1.08 um off the face, so that wires can
pass beneath them, and 1.44 um below the banks. At H = 101.52 um they
would stand 0.18 um off the face. Lanes 0 and 1 stand one margin
(1.08 um) west of their pin groups with pins east, over the group, where
the lane's input register sits. Lanes 2 and 3 face their groups with
pins west, across an 8.64 um channel that holds the input logic.

================== ==================== ====== ======================= ==========
role               master               orient lower left (um)         pins face
================== ==================== ====== ======================= ==========
bank               fakeregfile_128x64   MY      1.080, 72.240          east
bank               fakeregfile_128x64   R0     20.240, 72.240          west
bank               fakeregfile_128x64   MY     30.760, 72.240          east
bank               fakeregfile_128x64   R0     49.920, 72.240          west
data table         fakeram7_256x32      MY     60.440, 63.840          east
reference table    fakeram7_256x32      R0     79.600, 63.840          west
lane 0 buffer      fakeregfile_32x46    MY      2.430, 54.000          east
lane 1 buffer      fakeregfile_32x46    MY     27.000, 54.000          east
lane 2 buffer      fakeregfile_32x46    R0     89.100, 29.664          west
lane 3 buffer      fakeregfile_32x46    R0     89.100,  6.384          west
================== ==================== ====== ======================= ==========

Lane buffers are told apart by the port that their write clock traces
back to, and the tables and banks by name order, since their places are
interchangeable. Origins lie on whole sites in x and on the 48 nm M4
track pitch in y, so the macro pins stay on tracks. Every macro keeps a
strip of 5 um along its pin edge inside the L and clear of other macros.
Rows are cut 2 um around each macro, and the placer adds 2 um soft
halos. Lanes 0 and 1 are 1.4 um from their pin groups and lanes 2 and 3
9.5 um, against a limit of 20 um.

Lane zones and crossings
------------------------

Each lane's receive logic (``lanes[N].lane_rx``, about 200 cells) is held
to a placement region that spans its buffer and its pin group, widened by
6 um away from the notch and kept inside the core. Without it the placer
put the lane 1 input register west of its buffer, and forty lane wires
crossed the macro on M6 to reach it (run L6). The regions also keep each
lane's tree local to its zone.

The placer treats the regions as fences, and the port buffers, which are
inserted after the regions are drawn, belong to none. Up to run L10 the
160 lane input buffers were therefore kept out of the zones, and those of
lanes 0 and 1 landed as far as 28 um north of their pins, among the bank
logic (``input288`` on ``lane_data0[23]`` at y = 81.0 um, its pin at
52.9 um and its flop at 61.8 um). After global placement each lane input
buffer now joins its load's zone and is put on that load, and detailed
placement gives it the nearest free site (``input288`` at y = 62.1 um
from run L12 on).

The first synchronizer stage of every Gray pointer bus is placed on its
launch flop after global placement, and detailed placement gives it the
nearest free site. The buses are found by query: every synchronizer of
more than one bit (a first stage named ``*sync_first*``), with its launch
flop traced back through logic to the one flop on another clock. The
write pointers go from ``lane_rx.wptr_gray`` to the ingress, and the read
pointers from ``ingress.rptr_gray`` to each lane. The flow stops unless it
finds eight buses, each bit fed from exactly one flop.

============================== ============== ==============
launch flop to first stage     placed alone   placed on it
============================== ============== ==============
write pointers (24 bits)       2.0 to 18.7 um 1.7 to 8.5 um
read pointers (24 bits)        0.4 to 1.9 um  (all 48 bits)
============================== ============== ==============

The distances are between cell origins, from the first placement of the
five-tracker netlist and from the routed DEF of run L7. The delays and the spread across each bus are the Gray-bus report's.

Power grid
----------

===== ========== ========= ========= ===================================
layer direction  width     pitch     use
===== ========== ========= ========= ===================================
M1    horizontal 0.018 um  row       rails on the cell rows
M2    horizontal 0.018 um  row       rails on the cell rows
M5    vertical   0.12 um   5.4 um    straps
M5    vertical   0.12 um   1.08 um   straps over the macros
M6    horizontal 0.288 um  5.4 um    straps
M7    vertical   0.544 um  10.88 um  straps, the block's supply pins
===== ========== ========= ========= ===================================

The M7 pitch is asked as 10.8 um and snapped to the layer's track grid,
which gives 10.88 um between straps of one net. The parent feeds the M7
straps from its M8. The vias between M6 and M7
use a cut pitch of 0.078 um, because the kit's rules want 45 nm between
V6 cuts and the default arrays stand 34 nm apart. The macros' supply pins
are M4 bars across their full width, joined to the M5 straps above them.
Over the macros the straps stand at 1.08 um, so that a lane buffer
(6.08 um wide) meets five or more of each net. At the core's 5.4 um it met
one, its whole current ran along the bars to that strap, and the lane
buffers had the block's worst drop (2.73%, run S3 on L10; 1.16% on L13,
see "Channels, lane input buffers and macro straps" in runs/). The macro
grid's halo is 0.5 um, inside the 2 um row cut, so the rails beside a
macro keep their vias to the core straps. The grid generator also makes
supply pins of the macro straps that reach the north die edge, and the
flow keeps only the M7 shapes as pins.
The notch's routing blockages stop every layer of the grid at its edges.
No signal or clock is routed above M7 (MAX_ROUTING_LAYER).

Tap cells are placed along the rows at a distance of 25 um, and each row
piece beside a macro or the notch starts and ends on a tap cell used as
endcap. The early run of the sign-off command finds every placed cell
within the kit's 30 um of a tap.

Scan
----

After the floorplan each DFFHQNx1, x2 and x3 becomes SDFHx1, x2 and x3
of the same flavour, with SE on scan_en. Both drive QN only, so the
function keeps its polarity. Any other flop stops the flow, since every
functional flop must be a scan flop. After global placement the flops
are stitched by location.

======= ========================== ==================== ==========
chains  clock                      flops in this run    limit
======= ========================== ==================== ==========
0 to 3  lane_clk0 to lane_clk3     75 each
4       ring_clk                   87
5 to 15 core_clk                   383, the last 376    1,000
======= ========================== ==================== ==========

Each domain is ordered by a serpentine over bands of 20 rows, and the
core domain is cut into eleven equal runs of it. A chain whose last flop
is a synchronizer's first stage (a name holding ``sync_first``) swaps it
with the nearest earlier flop, so no first stage drives a scan output.
QN drives the next SI, so each stage inverts the shifted bit. The last
QN reaches scan_out through a buffer of its own, and the tie that held
the port low in the RTL is removed. The order of every chain is written
to ``reports/asap7/jst/base/scan_chains.txt`` in the flow's work folder,
for the scan shift simulation. The placer builds the scan_en buffer
tree, whose widest net drives 43 loads.

Clock trees
-----------

Every clock gets its own tree from its pin, built from SLVT buffers
(BUFx4, BUFx8 and BUFx12f, with BUFx12f at the root). Wires are sized
from M5, whose resistance is about 19 ohm/um, rather than the platform's
51 ohm/um for clock wires, because the trunks run on M5 and above. The
tree builder is held to 40 ps of skew, which leaves the specification's
80 ps room for routing and for the macros.

The core tree's trunk, every net of it that reaches no register or macro
pin (59 nets), is routed on M5 to M7 (MIN_CLK_ROUTING_LAYER) with a
non-default rule of double width and spacing. The leaf nets take the
ordinary rule and any layer, since each ends at a flop pin on M1.

Macro clock pins are taken off their nets before the tree is built. Left
on, the macros got a tree of their own, and a macro clock pin of 25 fF
hung on a register leaf clocked its macro about 130 ps after the
registers (run C1). After the tree stands, each macro gets a BUFx8 of its
own beside its pin, fed from the net one level above the leaf buffer
nearest to it. The macros are then clocked about one buffer earlier than
the registers around them, which eases the macros' 50 ps input hold in
the narrow channels at the cost of setup into them, where there is
room. The lane buffers take their write clock from their lane's tree and
their read clock from the core tree.

The constraints are read again once the tree stands, so that the port
budgets count from the registers' mean arrival, and timing is then
repaired at both corners with 10 ps of setup and 20 ps of hold margin.
Hold repair added 2,325 buffers after the tree and 133 after global
routing (run L13). Most pad the scan paths, where a flop's QN drives the next SI
directly, and the macros' data inputs.

Insertion delay and skew after routing (run L13), from the flow's report
on the extracted layout. Insertion is the mean of early and late
arrival; skew is the spread of that mean over the registers:

========== ====== ================ ========== ===== ==============
clock      corner insertion        mean       skew  macro pins
========== ====== ================ ========== ===== ==============
core_clk   slow   162.2 to 193.6   171.4      31.4  157.4 to 190.0
core_clk   fast   92.5 to 125.6    102.3      33.1  91.9 to 119.8
lane_clk0  slow   77.0 to 77.9     77.5       1.0
lane_clk1  slow   68.0 to 69.8     68.9       1.8
lane_clk2  slow   60.4 to 61.6     61.2       1.2
lane_clk3  slow   62.1 to 64.2     63.4       2.1
ring_clk   slow   60.7 to 62.5     61.8       1.8
========== ====== ================ ========== ===== ==============

Times are in ps. The fast corner's lane and ring trees are faster still.
Every tree meets the specification's 350 ps of insertion and 80 ps of
skew. The sign-off command's own reading of the same layout (run S5)
gave a core latency of 173 ps, a clock skew of 34 ps and a port skew of
22 ps.

Routing
-------

Signals route on M2 to M7. Before global routing two sets of blockages
are adjusted:

* the notch's routing blockages are pulled back from its faces by two
  pitches of each layer. They ended exactly where the lane pins start, and
  each pin then broke end-of-line and wide-metal spacing against them. The
  final DEF carries no routing blockages, so the parent sees the pins
  against the face;
* M5 is blocked along every macro's pin edge, from 60 nm inside it to
  12 nm outside. The macros' pins are 24 nm squares on M4 whose neighbours
  are the macro's own M4 supply bars, 24 nm in from the edge. A V4 via
  dropped onto a pin came within 13 nm of a bar, and the pins of three
  banks broke corner and end-of-line spacing some 900 times (runs L2 and L3).
  With M5 blocked there, every pin leaves on M4 before it turns up.

The global router writes a congestion report of every gcell edge that
is still over capacity after its last pass, and after each incremental
pass that follows repair. The flow removes old reports before global
routing, counts the edges in the new ones, and stops unless there are
none, so detailed routing only starts from a route without overflow.

========================== ==================
figure (run L13)           value
========================== ==================
global-route overflow      none
detailed-route violations  0
wire length (routed)       174,799 um
design area                7,146 um² (44% of the core)
========================== ==================

The routed layout, with its clock wires, from run L13:

.. image:: ../runs/layout.png

Final views
-----------

``make final`` writes the DEF, the netlist and the GDS merged with the
kit's cells; the DEF is written before parasitics are extracted, and
each corner then reads the SPEF on its own for the final figures.
``make views`` writes the hand-off views into ``build/views``, each
corner and mode in a session of its own:

=================== ===========================================================
file                contents
=================== ===========================================================
jst.lef             abstract: every pin where it lies, and M1 to M7 blocked over
                    the L alone
jst_slow.lib,       timing model of each corner, from the functional constraints
jst_fast.lib        without set_driving_cell, with the source latency set to 0
jst_slow.spef,      extracted parasitics; ASAP7 has one set of extraction rules,
jst_fast.spef       so both files hold the same values
jst_func.sdc,       constraints of each mode as read on the built tree, with the
jst_shift.sdc       port budgets' reference pins resolved
jst.v, jst.gds      final netlist and GDS
jst_gray_bus.txt    the Gray-bus report of the final layout at each corner
=================== ===========================================================

``make views-commit`` copies the LEF, the two Liberty files, the two SDCs
and the Gray-bus report into ``views/``, and every whole sign-off run
holds those copies equal to the views just built. The integration notes
describe the views as the parent uses them.

The kit defines no OVERLAP layer, so the abstract's SIZE is the bounding
box and the notch shows only as the absence of blockages there. The
parent must allow the PHY into the block's bounding box in the notch.

Spare cells
-----------

Release 1.2 puts 54 clusters of spare cells (the specification, section
Spare cells) into the fill of release 1.1's routed layout; the picture in
the ECO record of release 1.2 shows them. ``eco/spares/plan.py`` chooses
the places on the final DEF of release 1.1 and writes them with the fill
that each spare takes. The flop of a cluster goes first, on a run of fill
as wide as it, and the other cells go into the nearest runs that fit them,
within eight rows: the clusters span 1.2 to 5.4 um across and 0.8 to
3.0 um up (run SP1). A site takes no spare

* outside the rows, or within 4 um of a macro (the rows' 2 um cut and the
  placer's 2 um soft halo);
* in a channel between two macros that face each other at most 12 um
  apart: the logic channels of the three facing pairs of the north row
  (10.8 um wide), and the gaps between back-to-back macros;
* under an M1 wire of release 1.1, or for the flop and the XOR and XNOR
  gates, which have shapes of their own on M2, under any M2 wire; other
  gates go only where at most two of the row's M2 tracks carry wires.

The last rule keeps the router from having to move release 1.1's wires to
reach the spares' pins. The tie nets are then routed in a session of their
own, on a copy of the placed layout in which every routed net of release
1.1 is special wiring of the same shapes, so that the router takes them as
fixed metal; their wires are then drawn into the placed database, and the
rest of the freed fill is filled again. A spare whose pins the router can't
reach, or whose tie net it leaves with a violation, goes on an avoid list,
and the clusters are planned again (run SP1 needed one try, with no site
avoided). A first plan of 49 clusters, made before the M2 rule and
routed with every other net free, had the router move 66 nets of release
1.1 aside, a clock leaf net among them.

Checks
------

The flow stops after placement if the constraints name an object that
matches nothing, if an endpoint is neither timed against a clock nor
bounded by set_max_delay, if a register is unclocked, if a macro is
loose, overlaps another, lies in the notch or leaves the die or the
manufacturing grid, if a supply pin is unconnected or a supply net is
broken, or if scan_en misses an SE pin or drives over 64 loads on one
net. The constraints are read a second time for this, in a session of
their own, with every object query counted.

After the tree, the flow stops if a macro clock pin finds no register
leaf under its old net, and after global routing if any gcell edge is
left over capacity. The floorplan stops if lane 0 or 1's buffer would
cover pins of the lane before it.

``make check-floorplan`` holds the placed DEF and the flow settings to
this note: utilization at the floorplan, the keep-out and its rows,
pin edges and PHY order, macro orientation, pairs, channels and
distances, the sixteen chains (length, clock, end and cover) and the
top routing layer. It also reads a routed layout, for the ECO of release
1.1: a chain may pass through buffers, inverters and hold cells, and a
notch blockage may stop two of its layer's pitches short of the faces,
where routing pulls it back.

Each check was seen to fail on a bad input. A copy of the placed DEF
with lane_data0[5] moved 0.72 um east failed on PHY order, a copy with
the reference table mirrored failed on its facing pair, and a copy of
the settings with MAX_ROUTING_LAYER = M8 failed on the layer, and the
placed DEF of L10 failed on all three pair channels (7.938 um against
10.8 um) and on the north pin start. The overflow count stopped a global
route with every layer adjusted to 0.75 (16,466 edges). The
placement checks failed on a constraint that names a missing port, and
on a copy of the placed database with a lane buffer moved onto its
neighbour and one cell's VDD pin disconnected. The lane-buffer check
stopped the floorplan with the pin centres of 0.25 and 0.5, and the Gray
bus search stopped on a placed database in which one bus's first stages
had been renamed (seven buses found). The final DEF of L13, which carries
no routing blockages, fails the notch check on every layer.

From release 1.2 the chain cover counts apart the scan flops whose clock
a tie-low cell drives, the spare flops, which stay out of the chains; the
others must all be in a chain. The metal-only trial's layout, in which one
spare flop takes a real clock, fails it (``the chains hold 4626 of 4627
scan flops``).
