Routing runs, lane placement
============================

Runs L5 to L7 chased the global-route overflow that L4 left near the
lane buffers. Each ran the whole flow in 70 to 100 seconds, L5 and L6 in
a scratch work folder. Detailed routing closed with no violation in all
three.

L5: lane groups apart
---------------------

The lane pin centres moved from 0.25 and 0.5 of the north face to 0.22
and 0.53, so that the lane 1 buffer fits west of its group again (MY,
pins east toward its group and the bend). The floorplan now stops if a
buffer would cover the pins of the lane before it. Overflow fell from 13
to 2 gcell edges, at the lane 1 buffer's south-west corner, where the
buffer stood on the notch face.

L6: buffers off the face
------------------------

Lanes 0 and 1 now stand 1.08 um off the face. The two edges moved to the
buffer's south-east corner. The picture of the lane area showed why: the
placer had put lane 1's input register and port buffers west of the
buffer, between it and lane 0, and forty lane wires crossed the macro on
M6.

L7: lane zones
--------------

Each lane's receive logic is now held to a region around its buffer and
its pin group. Lane 1's logic stays east of its buffer, and the lane
trees stay in their zones. Two gcell edges, one track each, are left at
the lane 3 buffer's pin edge::

    Lane zones: lane 1, 195 cells in 21.0 52.92 55.95 76.8 um
    Slack max slow worst    32.07 ps  total negative       0.00 ps  failing endpoints 0
    Slack min fast worst    15.02 ps  total negative       0.00 ps  failing endpoints 0
    Clock core_clk  slow registers  4206  insertion  153.4 to  181.4 ps, mean  159.7, skew  28.0 ps  macros  143.7 to  172.3 ps

``signoff run --only slack,electrical,clocks`` passed on L7's DEF::

    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  clocks       40 of 40 items passed, 271 s
    figures: period_ns=1 setup_slack_ns=0.037543 hold_slack_ns=0.008167

================== ====== ====== ====== ===============
figure             L5     L6     L7     L7, sign-off
================== ====== ====== ====== ===============
overflow           2      2      2
setup WNS, slow    +31.6  +31.9  +32.1  +37.5
hold WNS, fast     +13.2  +8.8   +15.0  +8.2
core skew, slow    25.4   20.0   28.0   30.8 (command)
design area (um²)  7,175  7,150  7,162
================== ====== ====== ====== ===============

Slacks and skew are in ps. Sign-off's slacks by mode and corner on L7:

===== ====== ========== =========
mode  corner setup (ps) hold (ps)
===== ====== ========== =========
func  SS     +37.5      +37.2
func  TT     +253.9     +21.9
func  FF     +342.8     +8.2
shift SS     +293.7     +37.2
shift TT     +461.3     +21.9
shift FF     +555.6     +8.2
===== ====== ========== =========

The flow reads hold 7 ps better than sign-off on L7 and 2 ps worse on
L4, so its hold figure is no safe stand-in: the 20 ps margin stays.

Open: the two overflowing edges, which no run has cleared. Each is one
track over the capacity that the global router keeps for detailed
routing, with free tracks on the edge, and the lane 3 buffer's pins
crowd them. Wider channels beside the lane 2 and 3 buffers
(LANE_BUFFER_CHANNEL) would be the next try. Not checked here: DRC, LVS
and IR drop of the GDS, and the Gray-bus report.
