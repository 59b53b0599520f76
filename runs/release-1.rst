Release run R1
==============

Run R1 was ``make signoff`` in a clean clone at commit db98379, with the
build folder empty. It rebuilt synthesis, the layout to GDS (the same as
L10, with the same slacks, since the thread count is pinned), the views
and the own checks, and then ran the sign-off command. It took 18
minutes. The own checks reported ``5 passed, 0 failed``, and the command
ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  corners      11 of 11 items passed, 93 s
    PASS  crossings    9 of 9 items passed, 180 s
    PASS  routing      5 of 5 items passed, 244 s
    PASS  clocks       40 of 40 items passed, 297 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  sdc          27 of 27 items passed, 297 s
    PASS  macros       15 of 15 items passed, 636 s
    PASS  coverage     3 of 3 items passed, 808 s
    PASS  bench        20 of 20 items passed, 822 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  power        8 of 8 items passed, 914 s
    PASS  gatesim      24 of 24 items passed, 915 s
    PASS  rtl          7 of 7 items passed, 936 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 948 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is therefore signed off by the definition of the requirements.
The project's own target of no global-route overflow is still missed by
three gcell edges (``signoff/pending``), and the figures that rest on the
SRAMs' typical-only views (power, IR drop, paths through the macros) are
estimates.
