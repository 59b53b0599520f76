ECO runs E2 to E4: placement and repair of the holdoff ECO
=========================================================

Run E1 (``runs/eco-1.rst``) put the trigger holdoff of release 1.1 into
the routed layout of release 1.0 and signed off, but left two figures
unexplained: routed wire grew by 2.8%, and the worst setup path of
release 1.0, in the trackers and outside the change, gained 6.6 ps. Runs
E2 to E4 found both causes and changed the ECO's netlist stage
(``eco/holdoff/netlist.tcl``) for each. E4 is the ECO of release 1.1, and
sign-off run S8 (``signoff run signoff/jst_holdoff.toml --record``) its
sign-off. The RTL patch, the cones, the new registers, the clock and scan
hook-up rules and the routing stage are those of E1.

Causes in E1
------------

``make eco-wire`` compares a net table of each final layout (routed
length and the half-perimeter of the pins of every signal and clock
net). On E1 it gave (a scratch run of the same scripts):

=================================== ====== ========== ==========
nets (E1)                           count  routed um  span um
=================================== ====== ========== ==========
new                                 379    4,598      4,306
of them driven by the copied cone   290    3,428      3,310
removed                             193    990        979
kept, wires changed, before         509    7,756      6,393
kept, wires changed, after          509    8,986      7,575
=================================== ====== ========== ==========

The router did not detour: new nets are 1.07 times their span, and the 79
kept nets whose pins did not change grew by 32 um in all. The wire lay in
the placement. The cone's nets averaged 11.8 um, against 5.1 um for the
nets they replaced and 7.0 um for a net of the configuration registers,
because each new cell had been put once at the mean of the cells already
placed on its nets, in waves from the old layout inward, and never moved
again: a cell of the second wave saw only the first wave's cells, and
the holdoff counter stood by the configuration registers at (102, 79) um
with the cells that join it to the trigger decision at (155, 51) um
spread along the way.

The tracker path gained because repair had changed release 1.0's logic.
Every old cell was under ``dont_touch``, but that leaves its nets free,
and ``repair_timing`` put 5 of its 27 buffers on tracker nets that the
change never reached. One, ``eco_rebuffer5009``, took 9 of the 10 load pins
of ``trackers[4].pj._1291_``, which lies on the worst path of release 1.0
(``trackers[4].pj.cosine[5][3]`` to ``error_cosine_e6[23]``), so that
path became faster.

Changes
-------

* **E2**: after the waves, each new cell moves in rounds to the mean of
  the other pins on its nets, a net with k other pins giving each the
  weight 1/k, old cells fixed: the least squared wire length of the new
  cells alone. 32 rounds brought the largest step under 0.1 um. Wire
  growth fell to 1.61%, the cone's nets to 2,189 um. Repair still put
  buffers on tracker nets, so the run went no further than its own
  checks.
* **E3**: every net that neither changed its pins nor reaches a new cell
  is held under ``dont_touch`` for repair (36,535 nets held, 773 free).
  Repair then added 25 cells instead of 50, and the flow's setup slack at
  SS came back to release 1.0's 23.0 ps. Sign-off's frozen check failed
  on it: ``placement: 4 changes``, four old cells moved by one site
  (0.054 um) in the row at y = 69.66 um. Repair legalizes the buffers it
  adds by itself and moved their neighbours, which were held only by
  ``dont_touch``.
* **E4**: the old cells stay locked through repair until the new ones are
  legal. No old cell moved: all 36,208 kept instances of release 1.0
  other than fillers (33,661 logic cells, 2,537 taps and 10 macros) keep
  their place and orientation in the final DEF.

Size of the change (E4)
-----------------------

=================== ======= ========== ========== =====================================
figure              goal    E1         E4         E4 made of
=================== ======= ========== ========== =====================================
cells_added         404     379        348        290 gates and 33 registers of the cone,
                                                  25 repair cells (7 slew buffers,
                                                  4 timing buffers, 14 hold buffers)
cells_removed               193        193        the dead old cones
cells_resized               0          0
cells_moved         0       0          0
nets_rerouted       1,212   1,109      1,058
=================== ======= ========== ========== =====================================

The figures of E4 are those of sign-off run S8. The goals are E1's,
derived from the change's synthesized size (323 cells) in
``runs/eco-1.rst``. Nets touched by the netlist stage: 800 (845 in E1),
of which 439 had wires to remove.

Wire (``make eco-wire``, E4), in the layout database's own wire lengths,
which run a little above sign-off's (175,130 against 174,799 um for
release 1.0)::

    routed wire, signal and clock nets: 175130.3 um before, 177879.2 um after, +2749.0 um (+1.57%)
    nets                                count   routed um     span um  ratio
    new                                   348      2978.2      2711.4   1.10
      driven by copied cone               290      2187.6      2069.0   1.06
      driven by new register               33       323.2       277.0   1.17
      driven by repair hold                14         7.7         9.2   0.83
      driven by repair load_slew            7       318.4       247.3   1.29
      driven by repair rebuffer             4       141.4       108.7   1.30
    removed (before)                      193       990.3       979.3   1.01
    kept, pins moved, before              411      5838.0      5045.1   1.16
    kept, pins moved, after               411      6573.2      5755.4   1.14
    kept, same pins, before                86      1950.3      1364.7   1.43
    kept, same pins, after                 86      1976.1      1364.7   1.45

Placement, clocks and scan (E4)
-------------------------------

The holdoff counter now lies at (110, 71) um between the holdoff
register (105, 73) and the trigger decision, the copied cone of the limit
unit centres on (122, 64) um and reaches the trigger registers at
x = 155 um. The 16 ``cfg_holdoff`` flops hang on three leaf nets of the
configuration registers' gated tree and the 17 limit flops on two core_clk
leaf nets, each at most 10.0 um from its leaf buffer. Chain 11 grows from
383 to 392 flops and chain 12 from 383 to 407; the scan shift simulation
passes on all 16 chains over 471 shifts.

.. image:: eco-layout.png
   :width: 600

The picture (``make eco-picture``, E4) shows the cells of release 1.0 in
grey, the copied cones and repair cells in green, the new registers in
yellow and the trigger registers on the east edge in cyan.

=============================== ========================== ==========================
clock report (SS / TT / FF)     release 1.0 (L13)          release 1.1 (E4)
=============================== ========================== ==========================
core_clk sinks                  4,230                      4,263
core_clk insertion, min to max  154.7-198.7 /              155.0-199.3 /
                                112.1-152.0 / 89.4-128.4   112.5-152.4 / 89.7-128.7
core_clk skew                   44.0 / 39.9 / 39.0 ps      44.2 / 40.0 / 39.0 ps
lane clocks, worst insertion    80.1 ps, skew 12.1 ps      80.1 ps, skew 12.1 ps
=============================== ========================== ==========================

Timing
------

Sign-off run S8 (``signoff run signoff/jst_holdoff.toml --record``) ended
``SIGNOFF PASS jst_holdoff: 31 passed; not applicable: antenna, levels,
record`` (frozen 7 of 7, goals 6 of 6, faults 1 of 1, rebuilt 7 of 7).
Slack in ps with 5% OCV, against release 1.0's run S5 and E1's run S7:

=============== ========== ========== ========== ========== ========== ==========
slack           func, 1.0  func, E1   func, E4   shift, 1.0 shift, E1  shift, E4
=============== ========== ========== ========== ========== ========== ==========
setup SS        +29.3      +35.9      +29.3      +308.8     +302.7     +306.4
setup TT        +246.1     +246.1     +246.1     +478.0     +474.1     +476.6
setup FF        +335.9     +335.9     +335.9     +566.1     +564.5     +565.8
hold SS         +39.0      +37.1      +38.8      +39.0      +37.1      +38.8
hold TT         +26.3      +26.0      +26.2      +26.3      +26.0      +26.2
hold FF         +13.1      +13.2      +13.0      +13.1      +13.2      +13.0
=============== ========== ========== ========== ========== ========== ==========

The worst setup path at SS is release 1.0's own
(``trackers[4].pj.cosine[5][3]`` to ``error_cosine_e6[23]``) at release
1.0's slack, now that repair leaves the trackers alone. Sign-off's clock
figures: core_clk latency 173 ps, skew 33.6 ps, port skew 21.6 ps. Routed
wire 177,543 um (174,799 in release 1.0, 179,630 in E1), IR drop 1.06% on
VDD and 1.16% on VSS, power 74.3 mW (TT, workload), 0 DRC violations, LVS
clean, 34,009 placed cells. The fault ``holdoff_short`` was caught by the
``holdoff`` run as before ("strobe in cycle 54269 falls in the holdoff of
the strobe in cycle 54266, which ends in cycle 54269"). Coverage by the
design's own bench 99.3% of lines and 98.9% of branches; mutants 100% of
all and of control.

The worst path through the new cells (``make eco-paths``, router timing
of the extracted layout with the clock uncertainty and no derates) runs
from ``cfg_regs.address[5]`` through the read select to
``cfg_regs.response[0]``: +111.1 ps at SS (+37.3 ps in E1), through ten
cells, nine of them new. Setup slack at SS at the registers that the change feeds:
``trig_valid`` 518.1 ps, ``trig_event`` 377.2, ``strobe_allowed`` 451.7,
``holdoff_count`` 226.8, ``cfg_holdoff`` 378.3. The worst hold path
through the new cells is a scan path into ``limit.holdoff_count[6]``,
+22.1 ps at FF. The flow's own report gives setup +23.0 ps at SS and
hold +13.9 ps at FF, both at paths of release 1.0.

What failed on the way
----------------------

* E2 still let repair buffer old nets (see E3).
* E3 failed sign-off's frozen placement check (four old cells moved by
  one site). Its sign-off run was stopped there.
* Sign-off runs were started on E2 and E3 and stopped once the next cause
  was found; neither is recorded.
