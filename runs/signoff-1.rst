First whole sign-off run
========================

Run S1 was ``signoff run signoff/jst.toml`` on layout L7 (commit ecaafb5),
in func and shift at the SS, TT and FF corners. It took 13 minutes and
ended ``SIGNOFF FAIL`` with 26 checks passed and three failed::

    FAIL  placement    3 of 4 items passed, 16 s
            fail legal: check_placement: region placement (12): hold4678, lanes[3].lane_rx._140_ and 10 more
    FAIL  crossings    1 of 2 items passed, 146 s
            fail unlisted/func: 132 crossings with no [[crossing]] entry
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jst

Causes and fixes
----------------

* Placement. The lane regions that steer global placement were still in
  the database at the end. Hold and tree buffers added later stood inside
  them without being members, and one member had been moved out by
  repair. The regions serve global placement only, so ``flow/cts.tcl``
  now removes them before the tree is built. Layout L8 is the same flow
  from the tree on.
* Crossings. The configuration listed no schemes yet. The Gray pointers
  and the handshake requests and acknowledges are synchronizers, the ring
  command and read response are held data qualified by them, and the
  reset inputs are reset crossings.
* Record. The figures are recorded with ``--record`` on the run that is
  kept.

``signoff run --only placement,crossings,slack,clocks`` on L8 then
passed all four.

Figures
-------

========================== ============ ============
figure                     S1 (L7)      L8
========================== ============ ============
setup slack, func SS       +37.5 ps     +38.3 ps
hold slack, func FF        +8.2 ps      +11.0 ps
setup slack, shift SS      +293.7 ps    not run
core_clk latency, skew     162, 31 ps   186, 48 ps
IR drop (TT)               2.73%        not run
DRC violations             0            not run
power (workload, TT)       74.4 mW      not run
placed cells               33,895       33,905
global-route overflow      2 edges      1 edge
========================== ============ ============

The core_clk figures of S1 are sign-off's mean register latency and skew;
those of L8 are the clock report's largest insertion and skew at SS. The
power and IR drop rest on the macros' typical-only views and on the
figures the limits assign to them, so they are estimates. The drc check
ran its deck on 36 of the die's 176 windows.

Not checked in S1: antennas (the kit has none), levels and faults
(nothing listed), frozen (no ECO yet).
