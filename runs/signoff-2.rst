Sign-off runs S2 and S3
=======================

Layout L9 is the flow on the RTL with the ingress fill limit (commit
dabbada). Run S2, the whole sign-off run on L9, passed 27 checks and
failed one::

    FAIL  electrical   11 of 13 items passed, 107 s
            fail slew/func/SS: 13 pins over; worst rebuffer502/A 0.3493 ns (at most 0.32), rebuffer483/A 0.3492 ns (at most 0.32)

The 13 pins are inputs of repair buffers on long nets. Repair had sized
them against estimated wires, and the extracted routes came out about 10%
slower at SS. L7 had passed the same check by a few ps, so the ingress
change only moved the placement enough to show it. Layout L10 repairs slew
and capacitance to 85% of their limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 15 in ``flow/config.mk``), which covers that
difference. ``signoff run --only electrical,slack,placement,routing`` on
L10 then passed all four. S2 also left one mutant survivor in tracker 4,
which no run gave a frequency; the long-runs test now runs trackers 3 and
4 as well.

Run S3 is the whole sign-off run on L10 (commit bf35e42), recorded in
``runs/signoff.csv``. It ended ``SIGNOFF PASS jst: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with
every mutant caught (30 of 30, and 20 of 20 in control logic). The own
checks on L10 passed: Gray buses at most 273.5 ps with 110.5 ps of spread
at SS, core_clk insertion at most 189.2 ps with 46.8 ps of skew, lane
clocks at most 93.8 ps and 11.6 ps, SLVT 10.5%, no unknown control output,
and all 16 chains shifting.

========================== ============ ============ ============
figure                     S2 (L9)      L10          S3 (L10)
========================== ============ ============ ============
setup slack, func SS       +34.8 ps     +29.2 ps     +29.2 ps
setup slack, shift SS      +304.8 ps    not run      +265.2 ps
hold slack, worst          +14.2 ps     +16.0 ps     +16.0 ps
slew pins over the limit   13           0            0
core_clk latency, skew     170, 30 ps   not run      171, 26 ps
IR drop (TT)               2.73%        not run      2.73%
placed cells               34,107       not run      33,807
global-route overflow      1 edge       3 edges      3 edges
========================== ============ ============ ============

The global router still leaves one to three gcell edges overflowed by one
track, in the ddj logic between the westmost macro pair (near x = 17 um,
y = 80 um), where the channel is 7.9 um against the planned 10.8 um
because the quadrant is short. The detailed router resolves them with no
violation in every run, but the target of no overflow is not met.
