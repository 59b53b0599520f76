Release runs R7 and R8: the releases with the bench fit to be locked
=====================================================================

The bench changed (the ring clock apart, new checks against the mutant
survivors, the release patches split into RTL and bench parts), and no
release's RTL, netlist or layout was meant to change. These runs check
that on clean clones with empty build folders, with
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, alone on the machine.

Run R7 (commit eb4fae7)
-----------------------

R7 rebuilt the four layouts, and the DEF comparison passed::

    PASS 1.0      build/flow/results/asap7/jst/base/6_final.def: equal (41,400,185 bytes)
    PASS 1.1      build/flow/results/asap7/jst/holdoff/6_final.def: equal (41,739,214 bytes)
    PASS 1.2      build/flow/results/asap7/jst/spares/6_final.def: equal (42,021,608 bytes)
    PASS 1.3      build/flow/results/asap7/jst/single/6_final.def: equal (42,034,090 bytes)
    4 equal, 0 differ or missing

Release 1.0 passed (``SIGNOFF PASS jst: 31 passed; not applicable:
frozen, antenna, levels``). The three other configurations failed at once
on a missing file (``error run: design: there is no file
build/eco/holdoff/design.json``), and R7 ended with exit status 2 after
2,909 s. Since the split, synthesis and layout of releases 1.1 and 1.3
depend on the patched RTL alone (``build/eco/<release>/src/design.json``).
The design files that also name the patched bench were made only by
``make eco-bench`` and ``make single-bench``, and ``make signoff`` did not
depend on them. Commit bdaf264 makes them prerequisites of ``make
signoff``. No release's layout inputs changed with it.

Run R8 (commit bdaf264)
-----------------------

R8 began at 23:44 UTC on 2026-12-24 and ended with exit status 0 after
10,198 s (170 minutes), alone on the machine. It rebuilt synthesis, layout
L13, the views and the own checks of release 1.0 ("7 passed, 0 failed"),
then the holdoff ECO of release 1.1 ("7 passed, 0 failed", floorplan check
passed), then the spare cells of release 1.2 (tie nets routed clean at the
first try; "7 passed, 0 failed", floorplan check passed, spare check "6
passed, 0 failed"), then the single-shot trigger of release 1.3 (fix nets
routed clean at the second try, as in R6; "7 passed, 0 failed", floorplan
check passed, spare check "6 passed, 0 failed"). No step was made by hand.
The DEF comparison::

    PASS 1.0      build/flow/results/asap7/jst/base/6_final.def: equal (41,400,185 bytes)
    PASS 1.1      build/flow/results/asap7/jst/holdoff/6_final.def: equal (41,739,214 bytes)
    PASS 1.2      build/flow/results/asap7/jst/spares/6_final.def: equal (42,021,608 bytes)
    PASS 1.3      build/flow/results/asap7/jst/single/6_final.def: equal (42,034,090 bytes)
    4 equal, 0 differ or missing

The verdicts::

    SIGNOFF PASS jst: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS jst_holdoff: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_spares: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS jst_single: 32 passed; not applicable: antenna, levels

Each report.json says release true and verdict PASS. ``signoff/pending``
is empty. The record check passed 17 of 17 in each configuration, against
``runs/signoff.csv`` with the power figures renewed before the run (the
README, section Targets).

=================== ============== ================= ================= ================
figure              jst (1.0)      jst_holdoff (1.1) jst_spares (1.2)  jst_single (1.3)
=================== ============== ================= ================= ================
bench               20 of 20       20 of 20          20 of 20          20 of 20
coverage, lines     99.28%         99.30%            99.30%            99.31%
coverage, branches  99.09%         99.10%            99.10%            99.11%
mutants, all        30 of 30       30 of 30          30 of 30          30 of 30
mutants, control    20 of 20       20 of 20          20 of 20          20 of 20
planted faults      6 of 6 (301 s) 1 of 1 (317 s)    1 of 1 (305 s)    6 of 6 (714 s)
setup / hold (ps)   +29.3 / +13.1  +29.3 / +13.0     +29.1 / +13.0     +29.1 / +13.0
power (mW, TT)      74.31          74.33             74.34             74.34
=================== ============== ================= ================= ================

The mutants are the command's default draw. Release 1.0's six faults are
its three RTL faults (``forward_third``, ``wait_fill_limit``,
``ring_request_kept``), the layout fault ``gray_launch_far``, and the
second catches ``wait_fill_limit_markers`` (markers run) and
``ring_request_kept_ring`` (ring run). Release 1.3's are ``holdoff_short``
on the changed sources and the five faults of the single-shot logic.

Release 1.3, ``signoff run signoff/jst_single.toml --release``::

    PASS  design       14 of 14 items passed, 70 s
    PASS  frozen       12 of 12 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 1042 s
    PASS  bench        20 of 20 items passed, 2272 s
    PASS  coverage     3 of 3 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 2687 s
    PASS  gatesim      24 of 24 items passed, 2729 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 714 s
    PASS  record       17 of 17 items passed, 0 s

Every other check of the four runs passed.

CI alone
--------

After R8, a clean clone of bdaf264 with an empty build folder ran
``env HOME= bash .ci/run`` alone on the idle machine (15 cores). It ended
"7 passed, 0 failed" with exit status 0 after 2,144 s (35.7 minutes):

=================================================== ========== =========
lane and step                                       seconds    result
=================================================== ========== =========
bench of release 1.0 (bench, coverage, mutants)     780        passed
bench of release 1.3's changed RTL (bench,          2,143      passed
coverage)
speed grades (design and bench, 1.0 and 1.3 at      709        passed
1100 and 1200 MHz)
place, equivalence, early, check-floorplan          47, 14,    passed
                                                    109, 18
=================================================== ========== =========

Each of the four grade runs passed its design check (14 of 14) and its
bench check (20 of 20). The bench of release 1.3's changed RTL sets the
time: it compiles as one large unit, once for the bench and again for
coverage. Its mutants check, which CI left out, ran in R8 (30 of 30, 20 of
20). A CI run measured earlier with that check in it was still running that
lane after 43 minutes.
