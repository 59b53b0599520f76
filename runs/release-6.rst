Release run R6
==============

Release 1.3 is commit 39c7724, with the single-shot trigger of run SE1
(``runs/single-1.rst``). In a clean clone of it, with the build folder
empty, ``make signoff SIGNOFF_FLAGS=--release`` (run R6, 150 minutes,
while a CI run shared the machine for its first hour) rebuilt synthesis,
layout L13, the views and the own checks of release 1.0 ("7 passed, 0
failed"), the holdoff ECO of release 1.1 ("7 passed, 0 failed",
floorplan check passed), the spare cells of release 1.2 (tie nets routed
clean at the first try; "7 passed, 0 failed", floorplan check passed,
spare check "6 passed, 0 failed"), then the single-shot trigger of
release 1.3 (fix nets routed clean at the second try, after the same
spare as in SE1 went on the avoid list; "7 passed, 0 failed", floorplan
check passed, spare check "6 passed, 0 failed"), and ran the sign-off
command with the release bars on the four configurations. No step was
made by hand. The final DEFs of releases 1.1, 1.2 and 1.3 in the clone
equal those of the working build byte for byte.

The verdicts::

    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_spares: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_single: 32 passed; not applicable: antenna, levels

Each report.json says release true and verdict PASS, with no check left
open; ``signoff/pending`` is empty.

Release 1.3, ``signoff run signoff/jst_single.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  frozen       12 of 12 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  corners      11 of 11 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  crossings    9 of 9 items passed, 167 s
    PASS  routing      5 of 5 items passed, 818 s
    PASS  equiv        6 of 6 items passed, 830 s
    PASS  clocks       40 of 40 items passed, 1463 s
    PASS  constrained  19 of 19 items passed, 1463 s
    PASS  exceptions   3 of 3 items passed, 1463 s
    PASS  sdc          27 of 27 items passed, 1463 s
    PASS  rtl          7 of 7 items passed, 1612 s
    PASS  bench        20 of 20 items passed, 1900 s
    PASS  macros       15 of 15 items passed, 1941 s
    PASS  coverage     3 of 3 items passed, 2112 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  power        8 of 8 items passed, 2361 s
    PASS  gatesim      24 of 24 items passed, 2366 s
    PASS  ir           2 of 2 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 2433 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 658 s
    PASS  record       17 of 17 items passed, 0 s

The six planted faults of the changed sources (``holdoff_short`` and the
five in the single-shot logic) were each caught by the holdoff run, and
the record held S10's figures within 2%.

A clean clone of the same commit passed ``.ci/run`` with an empty HOME
("6 passed, 0 failed"), in about 62 minutes beside R6; its bench of the
changed RTL took most of it.
