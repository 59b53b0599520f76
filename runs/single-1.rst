ECO run SE1: single-shot trigger of release 1.3
===============================================

Run SE1 makes the single-shot trigger of release 1.3 (the interface
notes, section Single-shot trigger) in the metal and via layers of
release 1.2's routed layout (run SP1), with 13 of its spare cells. Every
cell of release 1.2 stands where it was, fill included. ``make single``
built it; the whole sign-off run S10 (``signoff run
signoff/jst_single.toml --record``) ended ``SIGNOFF PASS jst_single: 31
passed; not applicable: antenna, levels, record``. The flow's own final report
(``runs/runs.csv``) gives 22.7 ps of setup slack at the slow corner and
13.9 ps of hold at the fast one, without derates, as for SP1.

Bit positions
-------------

The read select is the change's tightest logic, so the positions follow
from release 1.2's setup slack at the response register's D pins (``make
single-read-slack``, SS with 5% OCV, propagated clocks, on SP1):

======= ========== ========================================================
bits    slack ps   notes
======= ========== ========================================================
0 to 3  122 to 335 used by status (tables_valid, cal_busy, aligned, error)
4 to 6  295 to 335 free in control and status, write data net exists
7       350.7      free in control and status, write data net exists
8, 9    339, 325   cal_start and error_clear
10..19  254 to 338 free; data and not-reset nets exist for writes
20..31  363 to 410 free, but no data and not-reset net (20 to 25) or no
                   data register at all (26 to 31): a write needs more gates
======= ========== ========================================================

``single`` takes bit 7 of control and ``armed`` bit 7 of status, so that
one spare AO21 serves both reads, and bit 7 has the most slack of the
bits whose write net exists. ``arm`` takes bit 10, next to the other two
commands; its write path starts at a data register and has 541 ps.
The address decodes are taken from existing nets: ``cfg_regs._0630_``
(address 0x00, 423.8 ps), ``cfg_regs._0959_`` (its complement) and
``cfg_regs._0628_`` (address 0x10, 414.7 ps).

Spares used
-----------

``eco/single/fix.toml`` gives the change as 13 cells on nets of release
1.2; ``eco/single/map.py`` takes for each the free spare of its kind
nearest to the pins that it taps and drives (flops first, then the gates
in the order of their paths' slack). The first mapping put the trigger
gate on ``spare_c36_ao21x1_0``, whose pins the router could not reach
clean (three end-of-line violations on M2 with ``limit._0318_``); it went
on the avoid list, and the second try routed clean.

============= ======================= ======= ==============================================
function      spare                   cluster distance to its nets (um)
============= ======================= ======= ==============================================
read bit 7    ``spare_c40_ao21x1_0``  c40     rv7 5.2, loads 5.2, single 16.0, select 24.5
read select   ``spare_c35_ao21x1_0``  c35     0x10 decode 16.1, 0x00 decode 2.1
trigger gate  ``spare_c32_ao21x1_0``  c32     trigger_e9 9.8, loads 9.8 to 16.8, single 18.2
armed next    ``spare_c35_oa21x2_0``  c35     not-reset ``net1471`` 0.7
armed keep    ``spare_c32_oa21x2_0``  c32     strobe net 10.6, single 17.9
arm write     ``spare_c35_nor2x1_0``  c35     data[10] 5.2
arm write n   ``spare_c35_nand2x1_0`` c35     0x00 decode 1.5, write_pending 21.1
armed (flop)  ``spare_c35_sdfhx1_0``  c35     leaf ``clknet_leaf_36_core_clk`` 0.3
armed         ``spare_c35_invx2_0``   c35     1.4
single next   ``spare_c44_ao22x1_0``  c44     data[7] 1.5, 0x00 decode 13.8
single hold   ``spare_c44_nor2x1_0``  c44     core reset 11.8
single (flop) ``spare_c44_sdfhx1_0``  c44     leaf ``clknet_leaf_3_cfg_regs__0280_`` 1.4
single        ``spare_c44_invx2_0``   c44     1.3
============= ======================= ======= ==============================================

The ``armed`` flop hangs on a core_clk leaf net and ``single`` on a leaf
of the configuration registers' gated clock, like ``trig_enable``. Each
joins a scan chain by metal ahead of its nearest chain flop, whose scan
input and scan enable it takes: ``armed`` ahead of
``limit.mean_square[32]`` in chain 10 (now 384 flops), ``single`` ahead
of ``cfg_regs.cfg_fcw[21]`` in chain 12 (now 408). Both chains now shift
true, and the scan shift simulation passes 16 of 16 chains over 472
shifts.

Nets and wire
-------------

34 nets changed pins: 13 new, 17 of release 1.2 that the fix taps (the
decodes, write_pending, data[7] and not-reset, data[10], core reset, the
strobe net, trigger_e9, the read value of bit 7, two clock leaf nets,
two scan enable nets and the two scan inputs taken over) and the tie
nets of clusters c32, c35, c40 and c44. They were routed in a session of
their own on a copy of the edited layout in which every other net is
special wiring (``eco/spares/hold_wires.py``), and each changed net of
release 1.2 came with its old wires (``eco/single/keep_wires.py``), which
the router keeps where the pins still need them. ``make single-wire``
compares the final DEFs element by element: no other net's wiring moved.

====== ======== ========== ===== ======= =========
layer  added um removed um via   added   removed
====== ======== ========== ===== ======= =========
M2     21.5     7.6        V1    49      35
M3     71.1     11.8       V2    76      30
M4     101.0    11.7       V3    49      6
M5     50.8     0.0        V4    34      0
M6     55.4     27.5       V5    6       0
M7     12.5     12.4       V6    4       2
all    312.2    70.9
====== ======== ========== ===== ======= =========

(M1 changes by via landings only.) Routed wire is 178,174 um against
177,933 um in release 1.2.

Layers. The change needs M1 to M7 and V1 to V6: the longest new nets
(``single`` fans out from c44 to c32 and c40, 18 and 16 um) and the
branches onto the clock leaf of the configuration registers climb to M6
and M7, as those nets' old wires did. M8, M9, V7 and V8 keep release
1.2's masks, and the [frozen] table holds them with ``layers``. A session
with the router's top layer at M4 left 0 violations but ripped up and
rerouted every changed net that had wires above M4 (for example 136 of
139 elements of ``cfg_regs._0398_``), so it changed M5 to M7 anyway;
fewer masks would need spares chosen for short wires, not a lower top
layer.

Frozen figures
--------------

From S10's [frozen] check against release 1.2's final DEF, with
base_layers, ports, pins, pin order, outline, placement and clock tree
kept, M8, M9, V7 and V8 held, and the two spare flops excepted from the
clock tree:

============== ======= ===========================================================
figure         value   goal and derivation
============== ======= ===========================================================
cells_added    0       0: the fix uses spares only
cells_removed  0       0
cells_resized  0       0
cells_moved    0       0
nets_rerouted  34      34, the nets whose pins change, counted by ``make
                       single-map`` before the layout (13 new, 17 tapped, 4
                       tie nets)
============== ======= ===========================================================

All 12 items passed (``base_layers: 0 changes``); the command notes that
the exception allows 2 clock-tree changes.

Slack
-----

Slack in ps with 5% OCV, release 1.2 (S9) against release 1.3 (S10):

=============== =========== =========== ============ ============
slack           func, 1.2   func, 1.3   shift, 1.2   shift, 1.3
=============== =========== =========== ============ ============
setup SS        +29.1       +29.1       +306.4       +306.4
setup TT        +246.1      +246.1      +476.6       +476.6
setup FF        +335.9      +335.9      +565.7       +565.7
hold SS         +38.8       +39.0       +38.8        +39.0
hold TT         +26.2       +26.2       +26.2        +26.2
hold FF         +13.0       +13.0       +13.0        +13.0
=============== =========== =========== ============ ============

The worst setup path is release 1.0's own (29.054 ps in both). Paths
through the spares in use (``make single-paths``, SS setup and FF hold,
functional mode, 5% OCV, the views' SPEF):

================================= ========== ========= =================================
spare                             setup ps   hold ps   worst setup path
================================= ========== ========= =================================
``spare_c40_ao21x1_0`` read bit 7 +316.6     +61.3     address[5] to response[7]
``spare_c32_ao21x1_0`` trigger    +410.8     +93.2     single to trig_event[2]
``spare_c44_sdfhx1_0`` single     +410.8     +24.3     single to trig_event[2]
``spare_c35_sdfhx1_0`` armed      +464.6     +22.9     armed to trig_event[2]
``spare_c35_ao21x1_0`` select     +470.8     +79.6     address[5] to response[7]
other seven                       +454.9 up  +43.0 up
================================= ========== ========= =================================

The least hold slack is on the two flops' scan outputs into their chain
neighbours (22.9 and 24.3 ps). The tapped nets keep at least 84.0 ps of
setup (``limit._0034_``, a scan input taken over) and 30.5 ps of hold;
the clock leaf and scan enable nets are not timed as data in this mode.
Other figures moved by less than the record's 2%: cell area 4,948.0 um2
(unchanged), power 74.33 mW, IR drop 1.16% on VSS (8.14 mV), sign-off
core_clk latency 172.6 ps (173.2), skew 33.6 ps, port skew 21.6 ps,
0 DRC violations, LVS clean, 0 router violations.

Clocks
------

Own clock report (insertion min to max and skew, ps, no derates):

========== ========================== ==========================
clock      release 1.2 (SP1)          release 1.3 (SE1)
========== ========================== ==========================
core_clk   SS 155.0-199.3, 44.2       SS 154.6-198.8, 44.2
           TT 112.5-152.4, 40.0       TT 112.2-152.1, 40.0
           FF 89.7-128.7, 39.0        FF 89.5-128.5, 39.0
lane_clk0  SS 68.0-80.1, 12.1         SS 68.0-80.1, 12.1
sinks      core_clk 4,263             core_clk 4,265
========== ========================== ==========================

The two added sinks are ``spare_c35_sdfhx1_0/CLK`` (``armed``) and
``spare_c44_sdfhx1_0/CLK`` (``single``). Every other core_clk sink
arrives 0.48 ps earlier at SS, the same at every sink but those of the
limit unit's mean square (+0.007 ps): the change lies ahead of the
leaves, in the extraction of the root's neighbours, not in the rerouted
leaf nets.

Checks
------

* Own checks on SE1: 7 passed, 0 failed; floorplan check passed; spare
  check 6 passed, 0 failed, with 13 spares in use (AO21x1 3, AO22x1 1,
  INVx2 2, NAND2x1 1, NOR2x1 2, OA21x2 2, SDFHx1 2) and 743 still tied
  or open.
* Views: LEF equal to ``views/jst.lef``; SDC and Gray-bus report equal to
  release 1.1's. The Liberty views differ from release 1.2's by up to
  0.32 ps (scan_out[10] clock-to-output, chain 10) and 0.14 ps at FF,
  with other breakpoints in 268 of 1,198 tables, so they are committed in
  ``views/single``.
* Equivalence: the mapped netlist against the synthesis of the patched
  RTL (29,922 standard cells), 6 of 6; rtl 7 of 7 (511 of 15,013 compare
  points rest on random cycles, as in earlier releases).
* Bench 20 of 20, coverage 99.3% of lines and 99.1% of branches, mutants
  30 of 30 and 20 of 20 with the command's default draw, which held no
  mutant in the new logic. The faults ``holdoff_short`` and
  ``rearm_lost`` were caught in S10. Four more faults in the new logic
  (no suppression, arm on any control write, armed read while single is
  0, no disarm) were each caught by the holdoff run, first in a trial with
  the simulator and then by the command (``--only faults`` after S10:
  6 of 6 caught).
* Draws of the mutants check with ``--seed 2`` and ``--seed 3`` (not
  release bars, run on the side): seed 3 drew two mutants in the change,
  ``limit.armed`` stuck at 0 (caught by ``ring``) and the strobe's
  ``trigger_e9 && strobe_allowed`` stuck at 0 (caught). Both draws left
  survivors elsewhere: seed 2 reached 90% and 90%, with survivors in the
  linearization tables' read and enable, ``load_armed``, ``limit.settled``'s
  reset and a tracker write pointer; seed 3 reached 83.3% of all mutants
  (below the 85% bar) and 85% in control, with survivors in the tables'
  enable, a lane reset synchronizer, a Gray pointer bit, the ddj step
  limit, the decalibration counter, a lane buffer's full flag, a tracker
  phase and ``snap_ack``. Those are weaknesses of release 1.0's bench that
  have no better test yet.

What failed on the way
----------------------

* The first layout rerouted each changed net from scratch: its wires
  climbed to M7 and the [frozen] check failed the layers that the first
  table listed as held (M1 to M5, 34 changes each), since the command's
  ``layers`` are the layers that stay. Starting the changed nets from
  their old wires kept 1,733 of their 1,910 wiring elements (91%).
* ``spare_c36_ao21x1_0`` could not be routed clean (above).
* The first [[rebuilt]] table held the Liberty views to release 1.2's and
  failed (one entry each).
* The unchanged bench failed the ``ring`` run: its random control words
  set bit 7, which now reads back.

Picture
-------

.. image:: single-layout.png
   :width: 600

The fix's area of the final layout (``make single-picture``): the 13
spares in use and the new nets highlighted, with the nets of release 1.2
that the fix taps or frees in a second colour, over the cells.
