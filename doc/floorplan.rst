Floorplan
=========

The block is an L. Its bounding box is W by H with W = 1.5 H, and the
south-west quarter (x < W/2, y < H/2) belongs to the PHY. We size the L
from the netlist, so that standard cells and macros fill 53% of its area,
and place pins, macros, grid, taps and scan by scripts that find every
object by query. The figures below come from the first synthesis
(25,661 cells, 4 trackers) and the placement run that "Floorplan and
placement runs" records as the final one.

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
a lane buffer (see Macros). This run asks for 101.52 um by area as well.
A netlist with less than about 3,795 um² of cells would keep that
outline and fall under 52%, which the check reports.

==================================== ===============
figure                               value
==================================== ===============
cells, flops counted as SDFH         3,850.8 um²
macros (ten)                         2,234.4 um²
H                                    101.52 um
W                                    152.28 um
area of the L                        11,594.6 um²
utilization of the L, from the query 52.48%
utilization of the L, floorplan DEF  52.53%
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
north-west      the two tables and four pattern banks along the north edge, and
                lanes 0 and 1 with their buffers along the notch's north face
south-east      lanes 2 and 3 with their buffers along the notch's east face, in the
                west strip
north edge      core, ring and scan pins, east of the macros
east edge       the trigger pins, centred
=============== ===================================================================

Rows that would enter the notch start again at x = W/2 + 1.08 um (188
rows in this run). The logic is not fenced. The placer draws each unit
toward its macros and pins, so the lin and ddj logic gathers below the
north row, the lane logic beside its buffers, and the trackers and limit
unit fill the east half, as the picture in "Floorplan and placement runs"
shows.

Pins
----

Every pin is a rectangle on a routing track, 0.24 um deep, and
neighbouring pins stand 0.384 um apart. PHY bit order means that the
bits ascend along the notch edge as it is walked from the west die edge
to the bend and on to the south die edge. So lanes 0 and 1 ascend from
west to east and lanes 2 and 3 from north to south. Each lane group is
data bits 0 to 19, the lane clock, data bits 20 to 39 and the lane
reset, so the clock sits in the middle of its group.

=================================== =============== ===== ===================================
ports                               edge            layer centre or start
=================================== =============== ===== ===================================
lane 0 group                        notch north     M3    x = 0.25 W/2 = 19.0 um
lane 1 group                        notch north     M3    x = 0.5 W/2 = 38.1 um
lane 2 group                        notch east      M4    y = 0.72 H/2 = 36.5 um
lane 3 group                        notch east      M4    y = 0.28 H/2 = 14.2 um
trig_event[0..31], trig_valid       east            M4    centred on y = H/2, bit 0 south
core_clk, core_rst_n                north           M5    from x = 0.55 W = 83.75 um
ring_clk, ring_rst_n, ring data     north           M5    east of the core pins
scan_en, scan_in[i], scan_out[i]    north           M5    east of the ring pins, in pairs
VDD, VSS                            M7 straps       M7    the grid's straps
=================================== =============== ===== ===================================

The notch's north face takes its pins on M3, because the M5 straps run
down to the edge of the keep-out there. The pins on the notch faces lie
inside the bounding box on the notch edges, and are written as pin boxes
directly.

Macros
------

The tables and banks stand in three facing pairs along the north edge.
In each pair the west macro is MY (pins east) and the east macro R0 (pins
west), so both pin edges open onto one channel. The table pair is nearest
the bend. The fakeram LEFs put every signal pin on the west edge in R0,
on M4, and the scripts read the pin edge from the LEF.

The channel takes what the quadrant leaves, up to 10.8 um:

    c = min(10.8, (W/2 − 1.08 − 6 × 8.36 − 2 × 2.16) / 3)

where 2.16 um separates the backs of neighbouring pairs. At W = 152.28 um
this gives c = 6.858 um, and the floorplan stops if c falls under 5 um.

The quadrant is also short. A bank is 33.6 um tall and a lane buffer
16.8 um, so lanes 0 and 1 fit under the bank pairs only if
H/2 ≥ 33.6 + 16.8 = 50.4 um, that is H ≥ 100.8 um. The north row
therefore stands flush with the die's north edge and the two lane buffers
flush on the notch face, outside the core's margin, which leaves 0.36 um
between them at H = 101.52 um. Lanes 0 and 1 stand one margin (1.08 um)
west of their pin groups with pins east, over the group, where the
lane's input register sits. Lanes 2 and 3 face their groups with pins
west, across an 8.64 um channel that holds the input logic.

================== ==================== ====== ======================= ==========
role               master               orient lower left (um)         pins face
================== ==================== ====== ======================= ==========
reference table    fakeram7_256x32      R0     67.780, 59.520          west
data table         fakeram7_256x32      MY     52.562, 59.520          east
bank               fakeregfile_128x64   R0     42.042, 67.920          west
bank               fakeregfile_128x64   MY     26.824, 67.920          east
bank               fakeregfile_128x64   R0     16.304, 67.920          west
bank               fakeregfile_128x64   MY      1.086, 67.920          east
lane 0 buffer      fakeregfile_32x46    MY      3.996, 50.784          east
lane 1 buffer      fakeregfile_32x46    MY     23.004, 50.784          east
lane 2 buffer      fakeregfile_32x46    R0     85.860, 28.128          west
lane 3 buffer      fakeregfile_32x46    R0     85.860,  5.808          west
================== ==================== ====== ======================= ==========

Lane buffers are told apart by the port that their write clock traces
back to, and the tables and banks by name order, since their places are
interchangeable. Origins lie on whole sites in x and on the 48 nm M4
track pitch in y, so the macro pins stay on tracks. Every macro keeps a
strip of 5 um along its pin edge inside the L and clear of other macros.
Rows are cut 2 um around each macro, and the placer adds 2 um soft
halos. Lanes 0 and 1 are 1.0 um from their pin groups and lanes 2 and 3
9.5 um, against a limit of 20 um.

Power grid
----------

===== ========== ========= ========= ===================================
layer direction  width     pitch     use
===== ========== ========= ========= ===================================
M1    horizontal 0.018 um  row       rails on the cell rows
M2    horizontal 0.018 um  row       rails on the cell rows
M5    vertical   0.12 um   5.4 um    straps, also over the macros
M6    horizontal 0.288 um  5.4 um    straps
M7    vertical   0.544 um  10.8 um   straps, the block's supply pins
===== ========== ========= ========= ===================================

The parent feeds the M7 straps from its M8. The vias between M6 and M7
use a cut pitch of 0.078 um, because the kit's rules want 45 nm between
V6 cuts and the default arrays stand 34 nm apart. The macros' supply pins
are M4 bars across their full width, joined to the M5 straps above them.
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
5 to 15 core_clk                   334 each             1,000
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
tree, whose widest net drives 44 loads.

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

``make check-floorplan`` holds the placed DEF and the flow settings to
this note: utilization at the floorplan, the keep-out and its rows,
pin edges and PHY order, macro orientation, pairs, channels and
distances, the sixteen chains (length, clock, end and cover) and the
top routing layer.

Each check was seen to fail on a bad input. A copy of the placed DEF
with lane_data0[5] moved 0.72 um east failed on PHY order, a copy with
the reference table mirrored failed on its facing pair, and a copy of
the settings with MAX_ROUTING_LAYER = M8 failed on the layer. The
placement checks failed on a constraint that names a missing port, and
on a copy of the placed database with a lane buffer moved onto its
neighbour and one cell's VDD pin disconnected.
