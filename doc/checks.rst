Project checks
==============

The sign-off command judges function, equivalence, crossings, timing, the
layout and the decks. Five short checks of our own cover the targets that it
does not measure: the Gray pointer buses, the clock trees, the SLVT share,
unknown control outputs after reset, and the scan chains. Two more hold the
hand-off views to the block: the written constraints must stand alone and
constrain every port, and the timing models must agree with the block's own
timing. The timing checks are OpenROAD sessions, the SLVT share and the
model comparison are Python scripts and the two simulations run in the
four-state simulator. ``tools/checks.mk`` holds the make rules, and every
output and log goes to ``build/checks``.

=================== =============================== ============================ =======================
target              script or bench                 input                        limit
=================== =============================== ============================ =======================
``gray-bus``        ``scripts/gray_bus_report.tcl`` DEF, SPEF if given           800 ps, 150 ps spread
``clock-report``    ``scripts/clock_report.tcl``    DEF, SPEF if given           350 ps, 80 ps skew
``slvt-share``      ``scripts/slvt_share.py``       DEF or netlist               25% of instances
``xcheck``          ``tests/xcheck_tb.sv``          RTL and netlists             no unknown output
``scan-shift``      ``tests/scan_shift_tb.sv``      stitched netlist, chain list 16 chains, exact length
``sdc-check``       ``scripts/sdc_check.tcl``       hand-off SDC, netlist, SPEF  every port constrained
``liberty-compare`` ``scripts/port_timing.tcl``,    Liberty views, final DEF,    2 ps optimistic at every port
                    ``scripts/liberty_compare.py``  SPEF of each corner
=================== =============================== ============================ =======================

Release 1.2 adds an eighth, the spare check ``scripts/check_spares.py``,
which holds the spare cells to their plan (section Checks of release 1.2).

Release 2.0 adds two. ``scripts/compare_pins.py`` (``make compare-pins``,
also in ``make signoff``) compares the 1.1 GHz grade's abstract with
release 1.0's: the macro's name and SIZE, and each pin's direction, use and
shapes (layer and rectangle); obstructions may differ. It fails on any
difference, on a file with no macro, SIZE or pin, and on a line inside a
pin that it does not know, and was seen to fail on a copy of
``views/jst.lef`` with core_clk's pin moved. ``scripts/speed/grade_compare.py``
(``make fast-study``) sets the grade's slack beside the speed study's
prediction for each class that the study finds failing (the grade's record,
``runs/fast-1.rst``); it fails where the two sessions' core periods differ
from the one given or where an endpoint of the study is not timed in the
grade. ``scripts/slvt_share.py --by-unit`` also gives the share of each
unit. The seven checks of ``make checks`` run on the grade's final layout
as ``make fast-checks``, with the grade's constraints.

Release 2.1 adds the notch check ``scripts/check_notch_clear.tcl``
(``make notch-clear``, run by ``make checks`` with the checks of the views),
section Notch check. Its two layouts run the checks of ``make checks`` as
``make realign-checks`` and ``make fast-realign-checks``, each with its own
constraints, followed by the floorplan check and the pin comparison with
``views/jst.lef``.

``make checks-placed`` runs the first five on the placed design, with
parasitics estimated from the placement. ``make checks`` runs them on the
final layout with its SPEF and ``REQUIRE_TREE=1``, and then the two checks
of the views, which build the views first if they are stale. Each target also runs alone, and its
inputs are make variables (``CHECK_DEF``, ``CHECK_SPEF`` or one
``CHECK_SPEF_<corner>`` for each corner, ``SCAN_NETLIST``, ``CHAIN_REPORT``
and ``XCHECK_NETLISTS``). The timing checks run one session per corner,
slow (SS), typical (TT) and fast (FF), side by side. The macros have one
timing view, which every corner uses, so their figures are estimates. The
two simulations take a few seconds and the whole set about a minute.

Gray-bus report
---------------

"Jitter-separation trigger: specification", section Clocks, resets and
crossings, bounds each of the eight Gray pointer buses at 800 ps from
launch flop to first synchronizer stage, with at most 150 ps of arrival
spread across its bits.

* The buses are found by query. Every flop whose name contains
  ``sync_first`` is traced back to its startpoints, and a startpoint in
  another clock domain whose name holds ``gray`` is a launch flop. The first
  stages of one synchronizer form a bus.
* A bit's delay runs from the launch flop's clock pin to the first stage's
  D pin, without clock latency, and the late delay of the worst bit is held
  to 800 ps.
* A bit's arrival at the D pin keeps the launch edge and the launch clock's
  latency and is counted from the capture clock's arrival at its own first
  stage. The spread is the latest late arrival (late launch clock, early
  capture clock) less the earliest early arrival, held to 150 ps, so the
  skew between the bus's launch flops and between its first stages counts.
* The data path keeps the functional constraints' 5% derates. The clock
  network is not derated, because the flops of a bus share most of their
  tree, and a derate there would read as spread.
* The check fails on a miss, on a bus with fewer than six bits, and when
  other than eight buses are found.

Before the clock tree the clocks are ideal and arrive at their edges, and
the report says so. Once a clock's port drives only buffers and inverters,
that clock is propagated.

Notch check
-----------

The requirements put the PHY in the notch, the south-west quarter of the
bounding box, and the abstract leaves it free. The check reads the final
DEF with the kit's LEFs and decodes every routed segment, via and patch,
every special wire and via, every pin and every instance, fill included.
Any shape that covers area inside the notch (x < W/2, y < H/2) fails, with
its layer, net and box. A shape that only touches a face passes, as the
lane pins and the block's wires over them do. The check also fails on a
missing, empty or cut-off DEF and on one with no routing or no special
nets. It reads the DEF alone: the GDS adds the cells' own layers, which lie
inside the cells' boxes, and two marker boxes (section Outline and notch
of the integration notes).

Clock report
------------

Insertion and skew of ``core_clk`` and of each lane clock are held to
350 ps and 80 ps at every corner. The ring clock is reported without a
limit.

* The sinks are the register clock pins of each clock and the macro clock
  pins that it reaches (4,230 for ``core_clk``, of which 14 are macro pins,
  and 76 for each lane clock).
* Insertion is the rising clock arrival at each sink, counted from the
  clock edge. It therefore holds the 15 to 20 ps of the BUFx4 port driver
  that the constraints set. Skew is the largest insertion less the
  smallest.
* The derates are removed, because they belong to the timing checks and
  not to the tree as built.
* A clock without a tree is printed with ideal figures (0 ps) and is not
  judged. With ``REQUIRE_TREE=1``, as ``make checks`` sets, it prints
  ``NOT JUDGED`` and the check fails, because a check that cannot run
  fails.

Note that clock nets get estimated parasitics only once their clock is
propagated. Both timing scripts therefore propagate the built clocks before
they estimate, or a moved clock buffer would leave every figure unchanged.

SLVT share
----------

The requirements allow SLVT cells (names ending ``_SL``) on at most 25% of
the instances. The script counts every standard-cell instance of a DEF or
a netlist by flavour. Macros, tap cells, fill and decap are left out, and
their counts are printed.

Four-state simulation
---------------------

``tests/xcheck_tb.sv`` instantiates ``jst`` and runs every clock (core
1.0 ns, lanes 3.9992 ns and 4.0008 ns at four phases, ring 10 ns). Every
reset is asserted at time 0 and held for exactly the minimum that
"Interface of the jitter-separation trigger", section Resets, gives
(50 ns for the core, 20 ns for the lanes and 40 ns for the ring). The
lanes send idle words, and then frames that start on a marker at the same
word index, so the ingress aligns. Three ring frames write ``peak_limit``,
read the status register and carry the response out.

From the third ring clock edge after the last reset input rises, when every
reset synchronizer has released, the bench checks ``trig_valid``,
``ring_frame_out`` and ``ring_data_out`` at every core and ring edge for
2,000 core cycles, and ``trig_event`` whenever ``trig_valid`` is high. It
runs on the RTL and on each netlist in ``XCHECK_NETLISTS`` (the synthesis
netlist, and also the final one in ``make checks``), from unknown flop
states and without cell timing. The macros use the models in ``sim/``.

The kit models only its RVT cells. The make rule writes LVT and SLVT
models into ``build/checks/cells`` by renaming the cells of the RVT models,
and leaves out the second copy of the primitives. Nothing of the kit enters
the repository.

Scan shift simulation
---------------------

``tests/scan_shift_tb.sv`` runs the stitched netlist with ``scan_en`` high,
every clock from one 100 MHz clock and every reset inactive, so the reset
synchronizers shift like any other flop. The chain lengths come from the
chain list that the stitching writes. A random pattern enters every
``scan_in`` for the longest chain's length plus 64 bits.

Each SDFH stage shifts through QN, so a chain of L flops shows a bit at
``scan_out`` L shifts later, inverted when L is odd. The bench finds the
delay at which each ``scan_out`` follows its ``scan_in``. It fails when a
chain never follows, follows after another length than the reported one,
or is missing from the list.

Hand-off constraints
--------------------

The constraints that ``make views`` writes for each mode go to chip
integration, so they must stand alone and constrain every port of the
final netlist. ``make sdc-check`` reads each in an OpenROAD session of its
own, with the slow-corner Liberty of the kit, the final netlist and the
slow corner's SPEF.

* The text may hold only constraint commands with literal arguments. Every
  command must be a constraint, every bracket outside braces an object
  query, and no line may read a variable, name an absolute path or use
  ``-quiet``. Reads of the environment while the file is read are counted,
  and any is a finding.
* Every warning while the file is read is counted. A warning that an
  object was not found or that no valid objects were given fails the check,
  and so does any other warning.
* The timing engine lists the ports without a port delay, and a line of
  that listing that is not understood fails the check. An input is
  constrained when it is a clock, is held by case analysis, has an input
  delay, or starts a path bounded by set_max_delay. An output is
  constrained when it has an output delay or ends such a path.
* The check prints a table of the classes by port group and one line per
  file ending in ``PASS`` or ``FAIL``.

A port that has a port delay but reaches no clocked register is noted and
not failed. In shift mode four scan inputs and four scan outputs are such
ports, because their flops sit behind clock gates whose SE is held at 1,
and OpenSTA passes no clock edge through such a gate. The sign-off command
times those flops.

Timing models
-------------

``make liberty-compare`` holds the arcs of ``jst_slow.lib`` and
``jst_fast.lib`` to the block's own timing of the same paths. For each
corner an OpenROAD session reads the final DEF, that corner's SPEF and the
functional hand-off constraints less their port drivers and port budgets.
Each port then gets a zero delay against its own clock and no uncertainty,
so the margins read straight off the slack:

* lane data against its lane clock, and the ring inputs against ring_clk,
  for setup (the period less the setup slack) and hold (the negative hold
  slack);
* the trigger outputs from core_clk, and the ring outputs from ring_clk,
  for the latest (the period less the setup slack) and the earliest (the
  hold slack) clock-to-output time.

The session times every port twice, with the constraints' 5% derates and
without them. ``scripts/liberty_compare.py`` reads the arcs from the
Liberty files, at an ideal edge on every input and at each output's load
from the constraints plus its pin capacitance, and prints the worst value
of each port group and corner beside both block figures. The check fails
when one port's arc is more than 2 ps optimistic against its reference: a
setup, hold or latest time below the block's, or an earliest time above
it, which would hide a miss at the parent. An arc more than 2 ps
pessimistic costs the parent margin only, and is listed as a note.

On layout L13 one group is listed: the fast model asks 210.0 ps of setup
at ``ring_frame_in`` for a falling edge, where the block's own derated
timing of the same path (``ring_stop._237_`` to ``ring_stop.chain[5]``)
needs 203.7 ps, 6.3 ps less. The rising edge and the slow corner agree
within 0.1 ps. The same port timing run in the router's own timing
engine, which writes the model, gives 210.0 ps and matches every arc
within 0.3 ps, so the difference lies between the two timing engines on
this one falling path, not in the model. The check first held both
directions to 2 ps, and failed on this arc; it was changed to the rule
above after that run. Every other arc of L13 agrees within 0.6 ps.

The model's setup and hold arcs carry the block's derates, and its
clock-to-output arcs do not, so each kind is held to the matching block
figure. The first comparison, against the derated timing only, showed the
clock-to-output arcs off by 11.5 to 16.3 ps at the slow corner and 5.8 to
9.1 ps at the fast corner, the latest times under the block's and the
earliest over. Without derates they agree within 0.6 ps. A parent that
derates cell delays by 5% derates these arcs in turn ("Integration notes",
section Port budgets).

Checks of release 1.1
---------------------

``make eco-checks`` runs the same seven checks on the layout of the
holdoff ECO (run E4), with the make variables pointed at the variant
``holdoff``: its final DEF and SPEF, the changed RTL and synthesis for the
four-state simulation, its chain list for the scan shift and its views
for the last two. Results go to ``build/eco/holdoff/checks``. The
floorplan check then reads the ECO's placed DEF, which still carries the
notch's routing blockages, against the floorplan of release 1.0.

Checks of release 1.2
---------------------

``make spares-checks`` runs the seven checks on the layout of release 1.2
(run SP1), with the make variables pointed at the variant ``spares``, the
logic of release 1.1 and release 1.1's chain list, since the spares stay
out of the chains. Results go to ``build/eco/spares/checks``. The
floorplan check then reads the placed spares, and counts the scan flops
whose clock a tie-low cell drives, the spare flops, apart from those that
the chains must hold. Last comes the spare check.

Spare cells
~~~~~~~~~~~

Release 1.2 places clusters of spare cells in free sites of the routed
layout, for later metal-only fixes. "Jitter-separation trigger:
specification", section Spare cells, gives the cells of a cluster, the
reach and the keep-outs, and ``eco/spares/plan.toml`` holds them as
figures. ``scripts/check_spares.py`` holds the final DEF to that plan. It
reads the DEF, the LEF of the standard cells and of the three macros, and
the plan, and shares no code with the scripts that place the spares::

    python3 scripts/check_spares.py --plan eco/spares/plan.toml --def DEF \
        --lef LEF [--lef LEF ...] --report FILE

The spares are found by name. A cluster is every component named
``spare_cNN_...``, a spare is named after its master in lower case and an
index (``spare_c07_nand2x1_1``), and the tie net of cluster NN is
``spare_cNN_tie_lo``. Pin directions and cell outlines come from the LEF,
and every distance is taken between outlines placed with their DEF
orientation. The check holds five items, and a sixth for the spares that a
change has taken into use (section Checks of release 1.3):

* Count. Every cluster holds exactly the plan's cells in the plan's flavour
  (LVT), one tie-low and one tie-high cell, and nothing else. The clusters
  are numbered from 00 without a gap, and every tie net belongs to a
  cluster. A cluster that is missing as a whole is found this way.
* Tie. Every input pin of every spare (signal and clock pins with
  direction INPUT) is on its own cluster's tie net and on no other net.
  The tie net holds exactly one driver, the output of its cluster's
  tie-low cell, and no port, no tie-high pin and no pin of any other cell.
* Outputs. No output pin of a spare gate or flop, and no signal pin of a
  tie-high cell, is on a net.
* Placement. Every spare and tie cell lies within one row, on the row's
  site grid and in the row's orientation, and overlaps no other component,
  fill, taps and other spares included. A macro is a component whose LEF
  height exceeds a row's. No spare overlaps a macro's outline grown by
  4.0 um on every side (``macro_um``), and none overlaps a macro channel. A channel is the gap
  between two macros whose spans overlap and whose facing edges stand at
  most 12.0 um apart (``channel_gap_um``), taken over the common span.
* Reach. The logic cells are all components except macros, fill, decap,
  taps, tie cells and the spares. For each one the Manhattan distance from
  its centre to the centre of the nearest cluster flop (the SDFH of each
  cluster) is held to 10.5 um in the control units (``limit``,
  ``cfg_regs``, ``ingress`` and ``ring_stop``), to 57.5 um when the centre
  lies in a macro channel, and to 15.5 um elsewhere. Each lane receiver
  must also have a cluster flop whose centre lies in the bounding box of
  its cells.

A control cell in a channel is held to the channel's reach, because no
spare may stand in a channel, so a cell deep inside one is reached from the
channel's mouth. These cells are reported as a group of their own.

The report prints one line per item, PASS or FAIL with its figures, the
first eight findings below a failure, and a last line with the
counts of passed and failed items. The exit status is 0 only when every
item passes. A missing or unreadable input, a DEF section that is not found, a
line that cannot be parsed, a section whose declared count differs from
its contents, and a layout without spares fail every item as not run.
The check takes about 2 s on the final DEF.

Spare check results
^^^^^^^^^^^^^^^^^^^

On the final layout of release 1.2 (run SP1) all five items pass:

========= ===============================================================
item      figures
========= ===============================================================
count     54 clusters (c00 to c53) of 14 cells, 756 cells in all
tie       1,458 of 1,458 spare inputs on their own tie net, 54 tie nets
outputs   none of the 702 spare outputs and tie-high pins on a net
placement 756 cells legal, nearest macro 4.002 um, 9 macro channels
reach     33,815 logic cells, largest distance in the table below
========= ===============================================================

=================== ======== ======== =====================================
group               largest  limit    cell
=================== ======== ======== =====================================
other               15.44 um 15.5 um  ``trackers[3].pj.cosine[2][2]$_DFF_P_``
control             10.48 um 10.5 um  ``cfg_regs.cfg_fcw[76]$_SDFFE_PP0P_``
channel             45.93 um 57.5 um  ``ddj._1759_``
control in channels 40.23 um 57.5 um  ``ingress._2899_``
=================== ======== ======== =====================================

Lane receivers 0 to 3 hold the flops of clusters c38, c37, c19, and c07
and c14. Of the 5,495 control cells 229 lie in channels.

Spare check seen to fail
^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/check_spares_faults.sh`` makes each bad copy of a final DEF in a
scratch directory and runs the check on it. A fault is caught when the
run exits 1 and each named item, which passed on the clean layout, fails.
The faults go into the cluster whose flop lies inside lane receiver 0
(c38 on this layout). The driver exits 1 when any fault is missed::

    scripts/check_spares_faults.sh DEF SCRATCH_DIR LEF [LEF ...]

It takes about 16 s (``make spares-check-faults``). Every fault was
caught on the final layout of release 1.2 (run SP1):

============================================ ========= ==================================================
bad input                                    item      result
============================================ ========= ==================================================
the 14 components of c38 removed             count     53 clusters, ``clusters missing from the
                                                       numbering: 38``, ``tie net spare_c38_tie_lo has
                                                       no cluster``
the same                                     reach     88 other cells beyond 15.5 um, the farthest
                                                       ``lanes[0].lane_rx._148_`` at 23.98 um, and no
                                                       cluster flop inside ``lanes[0].lane_rx``
input A of ``spare_c38_xor2x1_0`` taken off  tie       1,457 of 1,458 inputs tied,
its tie net                                            ``spare_c38_xor2x1_0 A is on no net``
output Y of ``spare_c38_xor2x1_0`` added to  outputs   ``spare_c38_xor2x1_0 Y is on _0001_``
net ``_0001_``
``spare_c38_invx2_0`` moved onto the origin  placement 754 of 756 cells legal,
of the cluster's flop                                  ``spare_c38_invx2_0 overlaps spare_c38_sdfhx1_0``
every spare removed                          input     ``no spare cells in the layout``
NETS section removed                         input     ``DEF has no NETS section``
a line that is not a component added to      input     ``unparsed component: placed elsewhere``
COMPONENTS
a DEF path that does not exist               input     ``cannot read DEF``
============================================ ========= ==================================================

Each run exited 1, and the four input faults failed every item as not run.
By hand, on further copies of the same DEF, the check also failed on
``spare_c38_invx2_0`` moved into the channel between the two linearization
tables (``lies in a macro channel``), 2.112 um from ``lin.ref_table.macro``,
and 1 nm off the site grid in the wrong orientation (``is N in a FS row``).
Each of these also overlapped the fill at its new place. It failed on a
logic pin, a tie-high output and a port added to ``spare_c38_tie_lo``, and
on input A of ``spare_c38_xor2x1_0`` moved to a logic net
(``spare_c38_xor2x1_0 A is on _0001_``).

Checks of release 1.3
---------------------

``make single-checks`` runs the seven checks on the layout of release 1.3
(run SE1), with the make variables pointed at the variant ``single``, the
synthesis of the patched RTL and the chain list that ``eco/single/map.py``
writes, in which the two spare flops in use stand ahead of their chain
neighbours. Results go to ``build/eco/single/checks``. The floorplan check
then reads the edited layout: chains 10 and 12 now hold the two flops, and
the 52 spare flops still tied stand apart. Last comes the spare check,
given the list of the spares in use (``--in-use``).

With that list the spare check holds the spares in use apart from the
others, in a sixth item:

* In use. Every listed spare is a spare gate or flop of the layout, every
  input of it is on a net other than a tie net, and every output drives a
  pin. The tie and outputs items then hold only the spares that are not
  in use, and a listed spare on a tie net fails the tie item.

The reach item still measures every cluster flop, because the gates of a
cluster that gave up its flop still serve. A note gives the reach of the
flops not in use.

On the final layout of release 1.3 (run SE1) all six items pass: 13
spares in use (AO21x1 3, AO22x1 1, INVx2 2, NAND2x1 1, NOR2x1 2, OA21x2
2, SDFHx1 2), 1,423 of 1,423 inputs of the other spares on their tie
nets, none of their 689 outputs on a net, placement and reach as for
release 1.2. Without the flops of clusters c35 and c44 the reach of the
52 free flops grows to 16.66 um for other cells (32 beyond 15.5 um) and
16.79 um for control cells (259 beyond 10.5 um).

The in-use item was seen to fail twice on the final DEF of release 1.3:
with ``spare_c32_ao21x1_0`` left off the list (tie 1,423 of 1,426 inputs
and outputs 1 of 690 fail), and with the tied ``spare_c00_xor2x1_0`` added
to it (``spare_c00_xor2x1_0 A is still on spare_c00_tie_lo``).

Seen to fail
------------

We ran each check once on a bad input made in a scratch copy.

=============== ================================================= ======================================
check           bad input                                         result
=============== ================================================= ======================================
gray-bus        placed DEF with ``lanes[1].lane_rx.wptr_gray[2]`` spread 387 ps at slow, 255 ps at
                moved to the north-east corner of the die         typical and 186 ps at fast, exit 1
gray-bus        placed DEF with that flop renamed, so that        bus of 5 bits, exit 1
                ``gray`` leaves its name
clock-report    DEF after a trial clock tree, with one leaf       insertion 651 ps and skew 445 ps
                buffer of ``core_clk`` moved to the north-west    at slow, exit 1
                corner
clock-report    placed DEF with ``REQUIRE_TREE=1``                ``NOT JUDGED`` for five clocks, exit 1
slvt-share      placed DEF with every LVT cell renamed to SLVT    35.2%, exit 1
xcheck          RTL with the reset of the ring stop's chain       671 edges with ``ring_data_out``
                removed                                           unknown, exit 1
scan-shift      placed netlist with the SI pins of flops 100      chain 5 follows after 283 shifts,
                and 200 of chain 5 swapped                        not 383, exit 1
scan-shift      chain list with one line of chain 4 removed       chain 4 reported 86 flops, follows
                                                                  after 87, exit 1
sdc-check       functional hand-off SDC with the input delay of   ``lane_data0[5] is not constrained``,
                ``lane_data0[5]`` removed                         exit 1
sdc-check       functional hand-off SDC with a set_load on        one unmatched object
                ``lane_data0[40]``, which does not exist          (``port 'lane_data0[40]' not found``),
                                                                  exit 1
sdc-check       ``constraints/func.sdc`` itself, which sources    95 text findings, exit 1
                a file of the sign-off command, with variables
liberty-compare fast model of L13 with the falling setup values   5.7 ps optimistic in ring inputs at
                of ``ring_frame_in`` lowered by 12 ps             fast setup, exit 1
liberty-compare fast model of L13 given as the slow one           11 port groups optimistic by 4.1 to
                                                                  237.8 ps, exit 1
notch-clear     final DEF of the grade (GL1) with a 72 nm M3 jog  ``FAIL M3 lane_data0[10]: wire
                on ``lane_data0[10]`` from its pin into the notch (13.392 52.839) to (13.410 52.929) um
                (``tests/faults/jog_into_notch.tcl``)             lies in the notch``, exit 1
notch-clear     copies of that DEF with a via, a patch, a VDD     each named, exit 1; a wire that ends
                special wire or a cell in the notch, and a wire   on the face passed
                1 nm past the face
notch-clear     empty and cut-off DEFs                            exit 1
notch-clear     final DEFs of releases 1.0 to 1.3, rebuilt at     24 shapes of four nets each, on M2 to
                commit 8e81d2a, routed with the old keep-out      M7, within 41 nm of the faces, exit 1
floorplan       the revision's floorplan at 160.38 by 106.92 um,  ``the die is 106.92 um high, not the
                from a netlist 2.7 um² larger                     frozen 105.84 um``, exit 1
=============== ================================================= ======================================

Planted faults
--------------

The sign-off configuration lists four faults of the design's own hazards
(its ``[[fault]]`` entries), two of them twice, once for each run that
catches them. Sign-off plants each in a copy of the project
and its build, and the fault is caught only when an item that passes on a
clean copy fails. Each patch in ``tests/faults`` changes one line of the
RTL.

=================== ============================================= ===========================================
fault               what it breaks                                caught by
=================== ============================================= ===========================================
forward_third       the pattern bank's forward from the update    bench ``banks``: event of record 1213 of
                    three records ahead, so that read takes the   frame 3 does not match the model
                    stale bank entry
wait_fill_limit     the end of the marker wait and the settling   bench ``skew_fast``: after the lane reset
                    at a waiting lane's fill of 28 words, so      at a marker round the timeout bit (0x100)
                    only the 14-word timeout ends them            is missing from the errors register;
                                                                  bench ``markers``: the same after the reset
                                                                  of lane 0 at a marker round
ring_request_kept   the withdrawal of a pending load or snapshot  bench ``resets_together``: ``peak_limit``
                    request by core reset in the ring domain      reads 0 after the core reset 1 ns after a
                                                                  frame end, and later writes do not land;
                                                                  bench ``ring``: no overrun after a core
                                                                  reset 1 ns after a load frame ends
gray_launch_far     the placement of the Gray launch flop         ``gray-bus``: spread of
                    ``lanes[1].lane_rx.wptr_gray[2]``, moved to   ``ingress.lanes[1].wptr_synchronizer``
                    the east end of the top row of the final DEF  374 ps at slow, 249 ps at typical and
                                                                  179 ps at fast
=================== ============================================= ===========================================

The configurations of release 2.2 list release 1.0's three RTL faults and
their second catches as patches of the revision's sources, and six more:

=========================== ============================================= ===========================================
fault                       what it breaks                                caught by
=========================== ============================================= ===========================================
``settle_four_rounds``      the mended settling, which lasts four rounds  bench ``skew_fast``: "no realignment after
                            again also when the markers were waiting      the error at word 4093 of lane 1"
``settle_one_round``        the marker round taken at once behind         bench ``skew_fast``: "errors register
                            markers that were already waiting, which      0x00000180 has unexpected bits 0x00000100"
                            settle one round again, as in release 2.1     at the seventh error in the last record of
                                                                          lane 3, and the next frame's records lost
``sync_first_set``          the first synchronizer stage reset to ones,   bench ``resets_alone``: "status 0x00000008
                            so after a core reset the ingress's           in frame 14 after a core reset released 4
                            write-pointer synchronizer shows 42 words     words before its markers, expected aligned
                            written for one cycle and the ingress reads   without an error" (S21 and S22)
                            words not yet written
``gray_launch_far``         as above, on the revision's final layouts,    ``gray-bus``: "wptr_synchronizer: arrivals
                            with the flop's five nets left out of the     spread over"; lane 1's write pointer at
                            extracted SPEF, so that the report            437, 306 and 233 ps on RL2 and 453, 316
                            estimates only those from the placement       and 240 ps on RG2 at slow, typical and
                            (``CHECK_ESTIMATE_UNEXTRACTED=1``)            fast (123.8 and 113.9 ps at slow without
                                                                          the fault)
``gray_launch_clock_late``  150 ps of net delay to the clock pin of       ``gray-bus``: spread of
                            ``lanes[1].lane_rx.wptr_gray[2]`` (a patch    ``ingress.lanes[1].wptr_synchronizer``
                            of the constraints), no data wire moved       over 150 ps; on GL1 206, 184 and 173 ps
                                                                          at slow, typical and fast
``notch_jog``               a 72 nm M3 jog on ``lane_data0[10]`` into     ``notch-clear``: "M3 lane_data0[10]: wire
                            the notch, written by                         (13.392 52.839) to (13.410 52.929) um lies
                            ``tests/faults/jog_into_notch.tcl``           in the notch"
=========================== ============================================= ===========================================

The 1.0 GHz configuration also lists release 1.3's holdoff and single-shot
faults, caught by the ``holdoff`` run. The sign-off runs S21 and S22 of
release run R11 caught every fault of their configurations (17 of 17 and
11 of 11, ``runs/realign-3.rst``), and the faults of the ingress and the
layout faults were also seen to fail in scratch builds of the bench or by
hand on the final layouts (``runs/realign-2.rst``, ``runs/realign-3.rst``). The old Gray-bus report passes
``gray_launch_clock_late`` (44.6 ps on GL1), which is why it was mended.

``sync_first_set`` changes the one synchronizer module that every
clock crossing uses, and shows at the ports through the ingress's
write-pointer synchronizers alone. Each lane's read-pointer synchronizer
shows all ones only in the first lane cycle after its reset, while that
lane's write pointer is still 0, so the buffer-full compare stays false.
In a scratch build with the fault in those synchronizers alone, that
compare was never true in any of the bench's thirteen runs (the twelve
and ``saturation``), and each run printed the same as on the clean RTL.
The request and acknowledge
synchronizers of the ring handshakes have their reset tied low, so the
changed line never acts there. Without the ``resets_alone`` run's core
resets just before a frame's markers, every bench run passes with this
fault: the bench's other core resets come hundreds of words before the
next markers, and the stale words that the ingress reads are records,
which the search discards. A sweep in a scratch build at 1.0 GHz, with
the release 0 to 44 words before the leading lane's marker, failed with
the fault from 2 to 20 words. On the clean RTL it aligned without an
error from 2 words on; at 0 and 1 word the leading lane's marker comes
before that lane's reset has released and is not written. The run takes
4 to 24 words in steps of 4, and the fault fails it at 4 to 20 words at
both core periods
(``runs/realign-3.rst``).

The configuration of release 1.1 lists one fault of the change,
``holdoff_short``, which loads the holdoff counter one cycle short in the
patched copy of the limit unit, so that a holdoff of H cycles ends after
H - 1. The bench run ``holdoff`` caught it (``signoff run --only faults``
on E1, and the whole run S8 on E4): "strobe in cycle 54269 falls in the holdoff of the strobe in cycle
54266, which ends in cycle 54269".

The results are from ``signoff run --only faults`` on layout L10, and
the whole run S5 on L13 caught all four again in the same way. The three RTL faults were also run by hand with the full
bench in scratch copies, and each failed only the bench run named above.
The bench passed all 20 items on the clean copy.

The Gray-bus fault is built by ``tests/faults/move_gray_launch.tcl``, which
edits the placement line of the flop in ``6_final.def`` and fails unless
exactly one component matches. The report then reads that DEF with
parasitics estimated from the placement, because the extracted SPEF would
keep the flop's old wires. On the clean copy every bus passes this way,
with the largest spread 139.8 ps on L10 (``ingress.lanes[0].wptr_synchronizer``
at slow) and 91.7 ps on L13 (``ingress.lanes[1].wptr_synchronizer``). Moving the bit's first synchronizer stage instead of its launch
flop raised the spread only to 161 ps at slow and passed at typical and
fast, so the fault moves the launch flop.

The configurations of release 2.2 give the script the SPEF as a second
argument, because on RL2 the estimate from the placement reads 151.1 ps of
spread on lane 1's write pointer at slow without the fault, over the 150
ps limit, where the extracted SPEF reads 123.8 ps. The script leaves out
of the SPEF each net with a pin on the moved flop (five: D, QN, scan in,
scan enable and clock), and fails unless the SPEF names that flop once and
at least one net is left out. The report, with
``CHECK_ESTIMATE_UNEXTRACTED=1``, estimates every net from the placement
and then reads the SPEF over the estimates, so that only the left-out nets
keep estimated parasitics. Run by hand on copies of RL2 and RG2 without
the fault, its reports at all three corners equal those of the own checks
on the extracted SPEF but for the line that names the parasitics (123.8 ps
on RL2 at slow); with the fault they give the spreads in the table above.
A SPEF that did not name the flop stopped the script with "no net of ...
left".

Each RTL fault was first caught by one bench run only. Two now fail a
second run, where their effect reaches that run's checks:

* ``wait_fill_limit``: the ``markers`` run ends with a reset of lane 0, its
  latest lane, seen at a marker round, and an extra marker 19 words into
  lane 0's frame. The leading lanes hold their markers from fills of about
  20 words and reach the limit about 16 words into lane 0's frame. Without
  the limit they wait for the extra marker and pair with it. The bench sees
  the missing timeout bit, as in ``skew_fast``. In a trial with the
  simulator the run failed without the limit for an extra marker at 18, 19
  or 20 words and passed at 16 and 22, so 19 sits in the middle of that
  window.
* ``ring_request_kept``: the ``ring`` run now gives a core reset alone 1 ns
  after a load frame ends and after a read frame ends. Without the
  withdrawal the request stays high, the core never acknowledges it after
  the reset, and the next read reports no overrun and a wrong response.

``forward_third`` still fails ``banks`` alone. Its effect needs two
processed records of one pattern three records apart in one frame, which
takes a break of the polarity alternation that the stream otherwise keeps.
Only ``banks`` sends such breaks. In a trial with the simulator the
bench's forwarding counters found 96 records there whose nearest pending
update was three records ahead, and none in any other run. The records
lost around a lane reset fall within what the bench allows, so the bench
still does not flag a buffer overflow itself, which the ingress model
shows.

Latest figures
--------------

The figures below come from ``make checks`` on layout L13, the layout of
sign-off run S4, with its extracted SPEF. All seven checks passed, the
Liberty comparison with the one note below.

Gray buses at the slow corner:

================================== ===================== ======= ======== =========
bus                                clocks                late ps early ps spread ps
================================== ===================== ======= ======== =========
ingress.lanes[0].wptr_synchronizer lane_clk0 to core_clk 205.1   149.3    55.7
ingress.lanes[1].wptr_synchronizer lane_clk1 to core_clk 228.1   139.8    88.3
ingress.lanes[2].wptr_synchronizer lane_clk2 to core_clk 191.0   127.4    63.5
ingress.lanes[3].wptr_synchronizer lane_clk3 to core_clk 179.0   132.1    46.9
lanes[0].lane_rx.rptr_synchronizer core_clk to lane_clk0 165.7   124.1    41.6
lanes[1].lane_rx.rptr_synchronizer core_clk to lane_clk1 167.6   130.2    37.4
lanes[2].lane_rx.rptr_synchronizer core_clk to lane_clk2 156.0   121.9    34.1
lanes[3].lane_rx.rptr_synchronizer core_clk to lane_clk3 164.8   125.2    39.6
================================== ===================== ======= ======== =========

At the other corners the largest delay and spread are 148.6 ps and
54.7 ps at typical, and 103.9 ps and 36.1 ps at fast. On L10 the worst
bus was 273.5 ps with 110.5 ps of spread at slow.

Largest insertion and skew, in ps:

========= ======== ========= =========== ============ ======== =========
clock     slow max slow skew typical max typical skew fast max fast skew
========= ======== ========= =========== ============ ======== =========
core_clk  198.7    44.0      152.0       39.9         128.4    39.0
lane_clk0 80.1     12.1      58.5        11.1         47.5     11.2
lane_clk1 72.0     9.6       52.2        8.4          41.9     8.0
lane_clk2 63.7     5.2       46.0        4.5          37.0     5.0
lane_clk3 66.3     6.8       48.1        6.5          38.9     6.6
ring_clk  64.5     5.6       46.8        4.1          37.8     3.4
========= ======== ========= =========== ============ ======== =========

Other results:

* The SLVT share is 11.0% of the standard-cell instances of L13.
* The four-state check found no unknown control output at any of its 2,201
  edges, on the RTL, the synthesis netlist and the final netlist.
* All 16 chains shift at their reported lengths (75 on each lane, 87 on
  the ring, 383 on ten core chains and 376 on the last).
* Both hand-off constraint files constrain all 242 ports with no unmatched
  object and no text finding. In the functional file the lane data, ring
  inputs and scan inputs have input delays, the resets a bound, scan_en its
  case and every output an output delay. In the shift file the idle
  functional inputs and outputs have the 800 ps bound instead.
* Every model arc lies within 0.6 ps of the block's timing but one, the
  fast model's setup at ``ring_frame_in``, which is 6.3 ps pessimistic
  (see Timing models). The worst values are in "Integration notes",
  section Port budgets.

Limits of the checks
--------------------

* The final layout has one SPEF, and every corner reads it.
* ``trig_valid`` stays low in the four-state run, because nothing is
  processed before a calibration, which takes far longer than the run. So
  ``trig_event`` is never sampled there. The self-checking testbench covers
  the event record.
* The four-state run uses one reset order (all asserted together and each
  released at its minimum length) and one seed.
* The scan shift checks shifting only. Capture is not simulated.
