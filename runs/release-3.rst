Release run R3
==============

Release 1.1 was then commit 51d2f8c, with ECO E1; it was later remade
with ECO E4 (``runs/eco-2.rst``) and released again in run R4.

In a clean clone of it, with the build
folder empty, ``make signoff SIGNOFF_FLAGS=--release`` (run R3) rebuilt
synthesis, layout L13, the views and the own checks of release 1.0
("7 passed, 0 failed"), then the holdoff ECO, its views and its own checks
("7 passed, 0 failed", floorplan check passed), and ran the sign-off
command with the release bars on both configurations.

One step was not made by ``make signoff`` at that commit: the rule did not
depend on the ECO's [frozen] table, so ``build/eco/holdoff/frozen.toml``
was made in the clone by its own rule (``make
build/eco/holdoff/frozen.toml``) while release 1.0's run was going, before
the run of release 1.1 started. It equalled the committed
``signoff/jst_holdoff_frozen.toml``. Commit 7c3da6c adds the dependency.

The ECO in the clone gave the same cones, cells and flow figures as run
E1 (setup +29.37 ps at SS and hold +14.14 ps at FF in the flow's report).

Release 1.0, ``signoff run signoff/jst.toml --release``::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  bench        20 of 20 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 1861 s
    PASS  faults       4 of 4 items passed, 346 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels

Release 1.1, ``signoff run signoff/jst_holdoff.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  routing      5 of 5 items passed, 870 s
    PASS  bench        20 of 20 items passed, 1618 s
    PASS  gatesim      24 of 24 items passed, 2331 s
    PASS  ir           2 of 2 items passed, 2469 s
    PASS  mutants      2 of 2 items passed, 2490 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 455 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels

Every other check of both runs passed as well, with ``signoff/pending``
empty, so nothing was open at the release bars.
