Release run R4
==============

Release 1.1 is commit 39a945b, with the holdoff ECO of run E4
(``runs/eco-2.rst``). In a clean clone of it, with the build folder
empty, ``make signoff SIGNOFF_FLAGS=--release`` (run R4) rebuilt
synthesis, layout L13, the views and the own checks of release 1.0
("7 passed, 0 failed"), then the ECO, its views and its own checks
("7 passed, 0 failed", floorplan check passed), and ran the sign-off
command with the release bars on both configurations. No step was made
by hand. The ECO in the clone gave the same netlist stage report as E4
in the working build, and a final DEF equal to it byte for byte.

Release 1.0, ``signoff run signoff/jst.toml --release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  corners      11 of 11 items passed, 214 s
    PASS  routing      5 of 5 items passed, 573 s
    PASS  clocks       40 of 40 items passed, 724 s
    PASS  constrained  19 of 19 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 725 s
    PASS  sdc          27 of 27 items passed, 725 s
    PASS  macros       15 of 15 items passed, 1134 s
    PASS  crossings    9 of 9 items passed, 1263 s
    PASS  power        8 of 8 items passed, 1304 s
    PASS  coverage     3 of 3 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  rtl          7 of 7 items passed, 1540 s
    PASS  bench        20 of 20 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  gatesim      24 of 24 items passed, 1789 s
    PASS  mutants      2 of 2 items passed, 1850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 295 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels

Release 1.1, ``signoff run signoff/jst_holdoff.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   13 of 13 items passed, 210 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  corners      11 of 11 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  crossings    9 of 9 items passed, 559 s
    PASS  macros       15 of 15 items passed, 992 s
    PASS  coverage     3 of 3 items passed, 1434 s
    PASS  clocks       40 of 40 items passed, 1634 s
    PASS  constrained  19 of 19 items passed, 1634 s
    PASS  exceptions   3 of 3 items passed, 1634 s
    PASS  sdc          27 of 27 items passed, 1634 s
    PASS  rtl          7 of 7 items passed, 1660 s
    PASS  routing      5 of 5 items passed, 1715 s
    PASS  bench        20 of 20 items passed, 1787 s
    PASS  power        8 of 8 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  gatesim      24 of 24 items passed, 2104 s
    PASS  mutants      2 of 2 items passed, 2200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 416 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels

Both reports carry ``release: true`` and verdict PASS, with no check left
unrun and ``signoff/pending`` empty, so nothing was open at the release
bars. The whole run took about 100 minutes on this machine (20:34 to
22:15 UTC), with nothing else running for most of it.
