ECO run SP1: spare cells of release 1.2
=======================================

Run SP1 puts the spare cells of release 1.2 (the specification, section
Spare cells) into the free sites of release 1.1's routed layout (ECO E4),
as the flow's variant ``spares`` (``make spares``, scripts in
``eco/spares/``). Sign-off run S9 (``signoff run signoff/jst_spares.toml
--record``) judged it, and release run R5 (``runs/release-5.rst``) signed
it off. Release 1.1's cells, nets and wires stay as they were; the spares,
their tie cells and their tie nets are all that is new. The flow's own
final report gives setup +22.7 ps at SS (+23.0 ps in E4) and hold
+13.9 ps at FF, and 34,765 placed cells (34,009).

Spares by type and cluster
--------------------------

Every cluster holds the same cells, all LVT (``eco/spares/plan.toml``):

=========== ======= ======== ========================================
cell        a       all 54   use in a fix
            cluster clusters
=========== ======= ======== ========================================
SDFHx1      1       54       register or counter bit
XOR2x1      1       54       counter bit, compare, polarity
XNOR2x1     1       54       compare, polarity
AO22x1      1       54       2:1 select, hold select
AO21x1      1       54       AND-OR enable, select with a hold
OA21x2      1       54       OR-AND enable of a set or clear
NAND2x1     2       108      enable, gating, carry
NOR2x1      1       54       enable, clear
INVx2       2       108      polarity, a select's complement
BUFx4       1       54       drive of a long wire
spares      12      648      1.92% of the 33,815 logic cells
TIELOx1     1       54       ties every input of the cluster low
TIEHIx1     1       54       unconnected, the high level for a fix
=========== ======= ======== ========================================

The plan report (``build/eco/spares/plan.txt``) gives each cluster's
flop, whose centre the reach is measured to:

======= ================ ======= ================ ======= ================
cluster flop x, y (um)   cluster flop x, y (um)   cluster flop x, y (um)
======= ================ ======= ================ ======= ================
c00     101.66,   1.22   c01     107.92,   1.22   c02     116.67,   1.22
c03     145.34,   3.92   c04     114.24,  11.21   c05     145.02,  12.55
c06     126.60,  14.98   c07      84.16,  19.84   c08     156.84,  20.66
c09     111.97,  21.46   c10     120.56,  22.00   c11     126.12,  24.16
c12     145.40,  24.16   c13     108.73,  27.14   c14      84.16,  28.48
c15     138.00,  36.05   c16     152.36,  36.05   c17     132.44,  36.85
c18     113.59,  38.20   c19      99.87,  39.28   c20     125.42,  41.72
c21     156.84,  48.47   c22      84.16,  51.44   c23     105.44,  52.24
c24      18.06,  54.13   c25      72.12,  54.13   c26      79.30,  54.13
c27     118.12,  54.67   c28     144.21,  55.76   c29     129.95,  57.38
c30      64.18,  58.45   c31      93.18,  59.27   c32     109.54,  59.27
c33     148.58,  61.16   c34      55.32,  61.70   c35     117.31,  61.70
c36     122.88,  65.75   c37      39.72,  66.56   c38      13.20,  66.83
c39      92.64,  68.98   c40      99.71,  69.80   c41     155.93,  69.80
c42     156.19,  73.03   c43     131.52,  74.11   c44     111.05,  76.55
c45      92.75,  81.41   c46     100.03,  82.22   c47     129.52,  82.48
c48     113.64,  89.50   c49     146.26,  90.31   c50     148.47,  96.53
c51      99.28,  97.06   c52     128.49, 102.47   c53     102.95, 104.62
======= ================ ======= ================ ======= ================

Clusters c38, c37, c19 and c07 (with c14) hold the flops inside the lane
receivers of lanes 0 to 3, for a fix on a lane clock.

Reach and leakage
-----------------

The reach comes from the delay that a fix's two wires may add at SS
(the specification, section Reach): 30 ps, or 20 ps in the control units,
with the slope of the layout's most common logic cell (SDFHx1, RVT,
6.022 ps/fF) driving the tapped net and that of the weakest spare gate
(AO22x1, 4.507 ps/fF) driving the load. ``plan.py`` derives 15.5 um and
10.5 um and stops unless the plan holds the same figures. Measured on the
final layout by the spare check (Manhattan, cell centre to the nearest
cluster flop's centre):

====================== ======= ======== =========== =====================================
logic cells            count   reach    largest     farthest cell
====================== ======= ======== =========== =====================================
other                  25,656  15.5 um  15.44 um    ``trackers[3].pj.cosine[2][2]``
control units          5,266   10.5 um  10.48 um    ``cfg_regs.cfg_fcw[76]``
in macro channels      2,893   57.5 um  45.93 um    ``ddj._1759_``
(control among them)   (229)   57.5 um  40.23 um    ``ingress._2899_``
====================== ======= ======== =========== =====================================

The channels take no spares, so their logic is reached through the
channel's mouth; a fix on the farthest channel cell pays about 95 ps of
wire at SS by the same formula. The spares and tie cells add 0.97 uW of
leakage at TT (17.9 nW a cluster, from the typical-corner LVT Liberty),
against 74.3 mW of the block's power in S8.

Placement and routing
---------------------

``plan.py`` read release 1.1's final DEF: 33,815 logic cells, the rows'
fill, and the M1 and M2 wires over it. The clusters took 749 fill cells
out; 756 spares and tie cells went into their sites, and 698 fill cells
went back into the sites left over. No cell of release 1.1 moved.

The 54 tie nets were routed alone in a session on a copy of the placed
layout in which the 37,285 routed nets of release 1.1 are special wiring
(``hold_wires.py``). The router left 0 violations at the first try and
laid 389 um of wire; stage 3 drew those wires into the placed database.
The final DEF has the same wiring as release 1.1's for every one of
those nets, and 54 new nets.

Frozen figures
--------------

From S9's [frozen] check against release 1.1's final DEF, with ports,
pins, pin order, outline, placement, clock tree and netlist kept and
``spare_*`` excepted:

============== ======= ===========================================================
figure         value   goal and derivation
============== ======= ===========================================================
cells_added    702     702: 648 spares and 54 tie-low cells. The 54 tie-high cells
                       have no connection and the command does not count them
cells_removed  0       0
cells_resized  0       0
cells_moved    0       0
nets_rerouted  54      54, the tie nets, one a cluster
============== ======= ===========================================================

The command notes that the exception allows 702 netlist changes (the
spares) and 54 clock-tree changes (the spare flops' clock pins on the tie
nets); every kept item had 0 changes.

Sign-off run S9
---------------

``signoff run signoff/jst_spares.toml --record`` on SP1 ended
``SIGNOFF FAIL jst_spares (not signed off): 30 passed; failed: rebuilt;
not applicable: antenna, levels, record``. Every check but one passed:
frozen 8 of 8, goals 8 of 8, equiv 6 of 6 (with the spare flops in the
netlist), structure 6 of 6, drc, lvs, slack, clocks, faults 1 of 1. The
one failure was the Liberty views, held against release 1.1's committed
ones: 196 entries of the slow view and one of the fast view differed.
``make spares-liberty-diff`` reads them table by table: 308 of the slow
view's 1,198 tables and 120 of the fast view's have other breakpoints,
and read at release 1.1's breakpoints they differ by 0.81 ps at most
(SS, ``trig_event[17]`` clock-to-output) and 0.34 ps (FF). The views of
release 1.2 are therefore committed in ``views/spares`` with their own
[[rebuilt]] entries; ``signoff run signoff/jst_spares.toml --only
rebuilt`` then passed 6 of 6. The abstract, the SDC of both modes and the
Gray-bus report equal release 1.1's. The whole run at the release bars is
run R5 (``runs/release-5.rst``).

Slack in ps with 5% OCV, release 1.1 (S8) against release 1.2 (S9):

=============== =========== =========== ============ ============
slack           func, 1.1   func, 1.2   shift, 1.1   shift, 1.2
=============== =========== =========== ============ ============
setup SS        +29.3       +29.1       +306.4       +306.4
setup TT        +246.1      +246.1      +476.6       +476.6
setup FF        +335.9      +335.9      +565.8       +565.7
hold SS         +38.8       +38.8       +38.8        +38.8
hold TT         +26.2       +26.2       +26.2        +26.2
hold FF         +13.0       +13.0       +13.0        +13.0
=============== =========== =========== ============ ============

The worst setup path is still release 1.0's own
(``trackers[4].pj.cosine[5][3]`` to ``error_cosine_e6[23]``), 0.28 ps
closer (29.33 to 29.05 ps), from the coupling of a tie wire; every figure
moved by less than the record's 2%. Routed wire 177,933 um (177,543 in
release 1.1; the tie nets hold 389 um), cell area 4,948.0 um2 (4,861.4;
the spares and tie cells are 86.6 um2), power 74.33 mW at TT (74.33),
IR drop 1.06% on VDD and 1.16% on VSS (the same), 0 DRC violations, LVS
clean, 0 router violations.

Clocks, own clock report (insertion min to max and skew, ps, no
derates), release 1.1 against release 1.2:

========== ========================== ==========================
clock      release 1.1 (E4)           release 1.2 (SP1)
========== ========================== ==========================
core_clk   SS 155.0-199.3, 44.2       SS 155.0-199.3, 44.2
           TT 112.5-152.4, 40.0       TT 112.5-152.4, 40.0
           FF 89.7-128.7, 39.0        FF 89.7-128.7, 39.0
lane_clk0  SS 68.0-80.1, 12.1         SS 68.0-80.1, 12.1
sinks      core_clk 4,263             core_clk 4,263
========== ========================== ==========================

The reports of all three corners are the same line for line: the spare
flops' clocks are tied low, so they are no sinks. Sign-off's clock
figures: core_clk port skew 21.5 ps at SS (21.6 ps in S8), 4,636 clock
pins in both modes.

Metal-only trial
----------------

``make spares-trial`` (not released) took a copy of release 1.2's final
database and wired the inverted value of a configuration bit into a
spare flop, by metal alone: the inverter ``spare_c40_invx2_0`` takes its
input off the tie net and onto ``cfg_regs.cfg_holdoff[0]``'s output net,
a new net carries its output to the data input of ``spare_c40_sdfhx1_0``,
and that flop's clock leaves the tie net for the bit's own clock leaf net
(``clknet_leaf_0_cfg_regs__0280_``); cluster c40 is 8.7 um from the bit.
The four nets were routed again (``global_route -start_incremental`` and
``-end_incremental``, ``detailed_route``: 0 violations). The [frozen]
check of ``signoff/jst_spares_trial.toml``, with ``keep = ["base_layers"]``
against release 1.2's final DEF, passed: ``base_layers: 0 changes``,
cells added, removed, resized and moved 0, nets rerouted 8 (the four nets
and four neighbours that the router moved). The trial's layout fails the
floorplan check's chain cover (``the chains hold 4626 of 4627 scan
flops``), since its spare flop now has a clock: a fix that uses a spare
flop must also say whether it joins a chain. The trial was not taken
through timing or the other checks.

What failed on the way
----------------------

* A first plan of 49 clusters, routed with every other net free, passed
  the frozen check but rerouted 115 nets against a goal of 49: the router
  moved 66 nets of release 1.1 aside, ``clknet_leaf_3_lane_clk2`` among
  them.
* ``set_dont_touch`` on every routed net changed nothing (the same 66
  nets moved).
* Marking those nets special hid their ordinary wires from the router: it
  first could not reach five spare pins under them, and once those sites
  were avoided it routed the tie nets over them, so that the final
  report's extraction stopped on 37 shorts.
* With the held nets as special wiring of the same shapes, the first plan
  left 88 violations: the spare flops' own M2 shapes lay under wires of
  release 1.1, and tie nets were hemmed in. Keeping flops from any M2 wire
  and other gates from rows with more than two taken M2 tracks left 20,
  all at XOR2 and XNOR2 gates, which also have M2 shapes; holding every
  cell with M2 shapes to free M2 left none at the first try.
* The own checks first failed twice on the spare layout: the scan shift
  found no chain list in the variant's reports (stage 1 now copies release
  1.1's), and the floorplan check's chain cover counted the 54 spare flops
  (it now counts the flops whose clock a tie-low cell drives apart).
* The trial's first [frozen] run stopped on the macros' missing masters:
  its configuration lacked the [[macro]] entries.
* S9 failed the Liberty [[rebuilt]] items, as above.

Picture
-------

.. image:: spares-layout.png
   :width: 600

The final layout of release 1.2 (``make spares-picture``), cells only:
release 1.1's in grey, the spare clusters highlighted.
