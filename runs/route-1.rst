Routing runs, first layout
==========================

Runs L1 to L4 took the five-tracker netlist from the floorplan to the
final report with ``make final``, each in about two minutes on eight
threads. They decided the lane buffer placement on the notch's north face
and the two blockage adjustments before global routing (see "Floorplan",
section Routing).

L1: lane 0 pins without access
------------------------------

Global routing stopped at pin access: nine pins of lane 0
(``lane_data0[32]`` to ``[39]`` and ``lane_rst_n0``) had no access point.
With the fifth tracker the outline grew to W = 158.76 um, the lane groups
moved with it, and the lane 1 buffer, placed one margin west of its own
group, stood over the east end of lane 0's group (24.6 to 30.7 um
against pins up to 27.7 um). The floorplan check passed, since it holds
buffers to their own groups only. As a first fix the lane 1 buffer went
east of its group, facing it (R0).

L2: macro pin edges and notch faces
-----------------------------------

The layout routed, with 9 gcell edges over capacity, and detailed routing
ended with 1,060 violations, all on M3 to M5:

===================================== ==========
place                                 violations
===================================== ==========
bank pin edges at x = 36.2 um         about 450
bank pin edges at x = 17.4 and 9.4 um about 320
lane 2 and 3 pins, notch east face    168
lane 0 and 1 pins, notch north face   84
===================================== ==========

The bank pins are 24 nm squares on M4 at the macro edge, 24 nm from the
macro's own M4 supply bars. Where the router dropped a V4 via onto a pin,
the via's M4 landing reached 13 nm from a bar and broke corner and
end-of-line spacing. The lane pins touched the notch's routing blockage,
which ended exactly on the face. The final report then stopped, since
extraction refuses a layout with shorts.

L3: first fixes
---------------

The notch's blockages were pulled back from the faces by one pitch, and
each macro clock buffer was fed one level higher (see "Clock tree runs").
881 violations were left: the banks as before, and the lane 3 pins now
72 nm short of the spacing that wide metal needs on M4.

L4: M5 blocked along the pin edges
----------------------------------

M5 is now blocked along every macro's pin edge, from 60 nm inside it to
12 nm outside, so that each pin leaves on M4, and the notch blockages
stand back two pitches. Detailed routing closed with no violation, in
about six seconds. The flow's final report::

    Slack max slow worst    32.99 ps  total negative       0.00 ps  failing endpoints 0
    Slack min fast worst     6.25 ps  total negative       0.00 ps  failing endpoints 0

``signoff run --only slack,electrical,clocks`` on this DEF passed all
three checks, with setup +40.6 ps at SS and hold +7.9 ps at FF. The flow
reads setup 8 ps and hold 2 ps more pessimistically.

====================== ======= ======= ========
figure                 L2      L3      L4
====================== ======= ======= ========
overflow (gcell edges) 9       14      13
router violations      1,060   881     0
setup WNS, slow        n/a     n/a     +33.0 ps
hold WNS, fast         n/a     n/a     +6.3 ps
====================== ======= ======= ========

The overflow of L4 sat east of the lane 1 buffer, whose pins now faced
west while its read data went east to the ingress. That is taken up in
"Routing runs, lane placement". Not checked in these runs: DRC and LVS
of the GDS, IR drop and the Gray-bus report.
