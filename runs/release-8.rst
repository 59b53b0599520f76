Release run R9: releases 1.0 to 1.3 and the 1.1 GHz grade of release 2.0
=========================================================================

Release 2.0 is commit dfd4d23. Run R9 built and signed off all five
configurations from a clean clone of it, with the release bars.

A first cut of the release commit (c93bc88, not kept) failed CI's place
step on a clean clone: ``make: *** No rule to make target
'build/synth/jst.v'``. The guard that keeps a variant's make out of
``build/synth`` tested ``FLOW_VARIANT`` before ``layout.mk`` gives it its
default, so a fresh make had no synthesis rule; the working build had
never needed it. Commit b8a0d2e mends the guard, and the release commit
was made again on top of it. That CI run was stopped once the failure
was seen; its other steps had passed (the 1.1 GHz grade's place in 49 s,
equivalence 16 s, early run 148 s, floorplan check 19 s, lock, design and
bench 703 s).

Run R9 (commit dfd4d23)
-----------------------

R9 began at 07:01 UTC on 2026-12-25 and ended with exit status 0 after
9,309 s (155 minutes), alone on the machine, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_SIDE=5 SIGNOFF_JOBS=3

in a clean clone with an empty build folder. It rebuilt synthesis, layout
L13, the views and the own checks of release 1.0, the holdoff ECO of
release 1.1, the spare cells of release 1.2 (tie nets routed clean at the
first try), the single-shot trigger of release 1.3 (fix nets routed clean
at the second try, as in R6 and R8), and the 1.1 GHz grade (layout GL1),
each with "7 passed, 0 failed" in its own checks and its floorplan check
passed, and the spare checks of releases 1.2 and 1.3 with "6 passed, 0
failed". The builds took 20 minutes; the five sign-off runs then went
side by side, three cores each, for 120 minutes. No step was made by
hand. The comparisons::

    PASS 1.0      build/flow/results/asap7/jst/base/6_final.def: equal (41,400,185 bytes)
    PASS 1.1      build/flow/results/asap7/jst/holdoff/6_final.def: equal (41,739,214 bytes)
    PASS 1.2      build/flow/results/asap7/jst/spares/6_final.def: equal (42,021,608 bytes)
    PASS 1.3      build/flow/results/asap7/jst/single/6_final.def: equal (42,034,090 bytes)
    4 equal, 0 differ or missing
    pins equal: SIZE 158.76 BY 105.84, 244 pins, 271 shapes in build/fast/views/jst.lef as in views/jst.lef

The grade's final DEF from R9 has the SHA-256 of GL1's in the working
build (35541d22034b...), and its six text views equal those committed in
``views/fast``. The verdicts::

    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_spares: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_single: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_fast: 31 passed; not applicable: frozen, antenna, levels

Each report.json says release true and verdict PASS, and ``signoff/pending``
is empty. The record check passed 17 of 17 in each configuration, for
jst_fast against the figures that run S12 wrote.

=================== ============== ============== ============== ============== ==============
figure              jst (1.0)      jst_holdoff    jst_spares     jst_single     jst_fast (2.0)
=================== ============== ============== ============== ============== ==============
bench               20 of 20       20 of 20       20 of 20       20 of 20       20 of 20
coverage, lines     99.29%         99.30%         99.30%         99.31%         99.31%
coverage, branches  99.09%         99.10%         99.10%         99.11%         99.11%
mutants, all        30 of 30       30 of 30       30 of 30       30 of 30       30 of 30
mutants, control    20 of 20       20 of 20       20 of 20       20 of 20       20 of 20
planted faults      6 of 6         1 of 1         1 of 1         6 of 6         6 of 6
setup / hold (ps)   +29.3 / +13.1  +29.3 / +13.0  +29.1 / +13.0  +29.1 / +13.0  +30.2 / +13.7
power (mW, TT)      74.31          74.33          74.34          74.34          81.90
IR drop VDD / VSS   1.06 / 1.16%   1.06 / 1.16%   1.06 / 1.16%   1.06 / 1.16%   1.17 / 1.28%
=================== ============== ============== ============== ============== ==============

Setup is at SS and hold at FF, both with 5% OCV; jst_fast's count
against core_clk at 909 ps. The mutants are the command's default draw;
jst_fast's draw has no survivor, so no survivor of a grade patch stands
(the grade has no patch). The faults check of jst_single and jst_fast ran
2,133 and 2,140 s with three cores each.

CI alone
--------

A clean clone of dfd4d23 ran ``env HOME= bash .ci/run`` alone on the idle
machine from 09:21 to 10:02 UTC. It printed "12 passed, 0 failed" and
exited 0 after 2,478 s (41.3 minutes), within the hour:

=================================================== ======= ======
lane and step                                       seconds result
=================================================== ======= ======
bench (release 1.0: lock, design, bench, mutants,   947     passed
coverage)
single-bench (release 1.3's changed RTL: lock,      2,476   passed
design, bench, coverage)
grade (four speed grades, design and bench)         842     passed
fast-bench (1.1 GHz grade: lock, design, bench)     785     passed
place, equivalence, early, check-floorplan          45, 12, passed
                                                    110, 27
fast-place, fast-equivalence, fast-early,           39, 17, passed
fast-check-floorplan                                157, 28
=================================================== ======= ======

The grade's lane runs after the speed grades and the grade's flow steps
after release 1.0's, so the bench of release 1.3's changed RTL is still
the longest lane; it took 333 s more than in the CI run of bdaf264 with
the two added steps beside it.
