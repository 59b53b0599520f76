ECO E1: trigger holdoff of release 1.1
======================================

Run E1 was the first ECO of release 1.1; release 1.1 is now made by run
E4 (``runs/eco-2.rst``), which changed the placement and repair of the
new cells.

Release 1.1 adds the trigger holdoff (register 0x0D, see the interface
notes) to the routed layout of release 1.0, layout L13, without a new
build. ``make eco`` applies ``eco/holdoff/holdoff.patch`` to a copy of
the sources, synthesizes it with the script and constraints of release
1.0, copies the changed cones into L13's routed database and routes the
nets that changed. Run E1 is that ECO, and run S7 the sign-off of its
result with ``signoff/jst_holdoff.toml``.

Size of the change
------------------

The changed synthesis and the layout were simulated side by side on the
same random register and port values (16,384 patterns). 49 register
inputs of release 1.0 take other values (``trig_valid``, the 32 bits of
``trig_event`` and bits 0 to 15 of the read response), and 33 registers
are new (``cfg_regs.cfg_holdoff``, ``limit.holdoff_count`` and
``limit.strobe_allowed``). Their cones in the changed synthesis, down to
the layout nets that carry the same values at no greater depth, hold
290 gates. The change's synthesized size is therefore 323 cells, and the
ECO's goals come from it:

=================== ======= ===================================================== ========
figure              goal    derivation                                            E1
=================== ======= ===================================================== ========
cells_added         404     323 cells and 25% for repair (release 1.0's repair    379
                            added 13%: 29,841 standard cells synthesized,
                            33,854 placed)
cells_moved         0       no cell of release 1.0 needs to move                  0
nets_rerouted       1,212   three nets for each added cell: its output and up     1,109
                            to two inputs that join existing nets
=================== ======= ===================================================== ========

Cells removed: 193, the old cones of the 49 changed inputs that drive
nothing any more (126 in the configuration registers, 65 in the limit
unit, 2 repair buffers). Cells resized: 0. Six registers of the changed
synthesis (``ring_stop.command_data[31:26]``) drive nothing and were left
out, as the repair of release 1.0 had left them out of L13.

Placement, clocks and scan
--------------------------

Each new cell starts at the mean of the pins on its nets, next to the
limit unit's trigger decision or the configuration registers. The
fillers are removed, every cell of release 1.0 is locked, and the
legalizer moves only the 323 new cells (at most 8.9 um). Repair then
sizes, buffers and pads only the new logic, with every old cell under
``dont_touch``: 56 cells (``eco_`` prefix), of which 20 are hold
buffers. The rows are filled again the flow's way, and 35,510 of the
36,365 fillers come back with their name, master and place (36,203
fillers in all).

The 16 ``cfg_holdoff`` flops hang on the two nearest leaf nets of the
configuration registers' gated tree (up to 10.0 um away), and the 17
limit flops on four core_clk leaf nets (up to 7.3 um). Each new flop
enters the chain ahead of its nearest core chain flop: chain 11 grows
from 383 to 385 flops and chain 12 from 383 to 414. The scan shift
simulation on the ECO's netlist passes on all 16 chains (chain 12 now
shifts true, 414 stages).

=============================== ========================== ==========================
clock report (SS / FF)          release 1.0 (L13)          release 1.1 (E1)
=============================== ========================== ==========================
core_clk sinks                  4,230                      4,263
core_clk insertion, min to max  154.7-198.7 / 89.4-128.4   154.5-198.6 / 89.4-128.4
core_clk skew                   44.0 / 39.0 ps             44.1 / 39.0 ps
lane clocks, worst insertion    80.1 ps, skew 12.1 ps      80.1 ps, skew 12.1 ps
=============================== ========================== ==========================

Routing
-------

The nets whose pins changed lose their wires (427 of the 845 touched
nets had some), and the router routes them around the kept wires, with
0 violations. Global routing ended without overflow, since it stops
where any is left. The final report, GDS and
views are the flow's own stages on the variant.

Timing
------

Sign-off run S7 (``signoff run signoff/jst_holdoff.toml --record``) timed
the ECO's layout against release 1.0's run S5, in ps, with 5% OCV:

=============== ========== ========== ========== ==========
slack           func, 1.0  func, 1.1  shift, 1.0 shift, 1.1
=============== ========== ========== ========== ==========
setup SS        +29.3      +35.9      +308.8     +302.7
setup TT        +246.1     +246.1     +478.0     +474.1
setup FF        +335.9     +335.9     +566.1     +564.5
hold SS         +39.0      +37.1      +39.0      +37.1
hold TT         +26.3      +26.0      +26.3      +26.0
hold FF         +13.1      +13.2      +13.1      +13.2
=============== ========== ========== ========== ==========

The worst setup path of both releases lies in the trackers, outside the
change. No cell of it changed, and it gained 6.6 ps in wires or clock
arrival. The cause, found later: repair had put buffers on tracker nets
(``runs/eco-2.rst``). IR drop (1.06% on VDD, 1.16% on VSS), power
(74.3 mW, TT) and DRC and LVS (clean) are as in release 1.0; routed wire
grew from 174,799 to 179,630 um (2.8%), more than the 1,109 rerouted
nets of a few cells each would suggest. The cause, found later: the
placement of the new cells (``runs/eco-2.rst``).

The worst path through the new logic runs from ``cfg_regs.address[5]``
through the read select to ``cfg_regs.response[0]``: 37.3 ps of setup
slack at SS in the router's timing (extracted, no derates), through ten
cells, eight of them new. In the same timing the trigger decision keeps
its margin: ``trig_valid`` 577.6 ps, ``trig_event`` 422.8 ps and the
holdoff flag ``strobe_allowed`` 399.3 ps.

What failed on the way
----------------------

* Matching the two syntheses by structure: with the same script the
  changed RTL's synthesis differs in every unit, and 3,521 register
  inputs looked changed, with 20,841 gates to copy. Matching by
  simulated values found the 49.
* Taking layout nets by the names of the frozen synthesis: sign-off's
  equivalence check then failed on 51 registers (``trig_event``, the
  holdoff counter, two response bits), because the layout's repair had
  rebuilt logic under the names that synthesis gave it. Nets are now
  matched against the layout's own netlist by value.
* Reusing old nets at any depth: the response bits then hung the new
  read select behind the old one, and ``response[0]`` missed setup by
  143.7 ps. A layout net now serves only where it lies no deeper than
  the net it stands for.
* Removing only the fillers around each new cell: the legalizer then
  pushed cells away from their nets, and setup missed by 375.6 ps on 10
  endpoints, hold by 17.1 ps at FF. All fillers are now removed and put
  back.
* Run S7 ended ``SIGNOFF FAIL jst_holdoff (not signed off): 30 passed;
  failed: faults``. The fault's patch had been written against an earlier
  draft of the RTL change and no longer applied. Written again, it was
  caught by the ``holdoff`` run (``signoff run --only faults``), and every
  other check of S7 passed.
* The first own checks of the variant, run in a make of their own, fell
  back on the flow's stages and placed the changed netlist from scratch.
  The stage rules now build the base variant alone.
* The floorplan check read the routed layout's pulled-back notch
  blockages and the hold cells in scan chains as faults; it now accepts
  both (it still fails the final DEF, which carries no routing
  blockages).
