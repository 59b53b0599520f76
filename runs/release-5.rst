Release run R5
==============

Release 1.2 is commit f28454c, with the spare cells of run SP1
(``runs/spares-1.rst``). In a clean clone of it, with the build folder
empty, ``make signoff SIGNOFF_FLAGS=--release`` (run R5, 104 minutes)
rebuilt synthesis, layout L13, the views and the own checks of release
1.0 ("7 passed, 0 failed"), then the holdoff ECO of release 1.1 with its
views and own checks ("7 passed, 0 failed", floorplan check passed), then
the spare cells of release 1.2 (tie nets routed clean at the first try)
with its views and own checks ("7 passed, 0 failed", floorplan check
passed, spare check "5 passed, 0 failed"), and ran the sign-off command
with the release bars on the three configurations. No step was made by
hand. The final DEFs of releases 1.1 and 1.2 in the clone equal those of
the working build byte for byte.

The verdicts::

    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_spares: 32 passed; not applicable: antenna, levels

Each report.json says release true and verdict PASS, with no check left
open; ``signoff/pending`` is empty.

Release 1.2, ``signoff run signoff/jst_spares.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  frozen       8 of 8 items passed, 98 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  routing      5 of 5 items passed, 270 s
    PASS  crossings    9 of 9 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 476 s
    PASS  clocks       40 of 40 items passed, 476 s
    PASS  exceptions   3 of 3 items passed, 476 s
    PASS  sdc          27 of 27 items passed, 476 s
    PASS  bench        20 of 20 items passed, 1079 s
    PASS  macros       15 of 15 items passed, 1117 s
    PASS  coverage     3 of 3 items passed, 1118 s
    PASS  power        8 of 8 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1245 s
    PASS  mutants      2 of 2 items passed, 1275 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 240 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst_spares: 32 passed; not applicable: antenna, levels

The figures equal those of run S9 (``runs/spares-1.rst``): setup
+29.1 ps at SS (func), hold +13.0 ps at FF, wire 177,933 um, power
74.33 mW. The frozen figures against release 1.1: cells added 702,
removed 0, resized 0, moved 0, nets rerouted 54.
