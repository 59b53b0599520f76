Release 2.1: realignment mended, notch kept free, Gray spread with clocks
=========================================================================

Release 2.1 mends three faults found after release 2.0 and lays release
1.3's function out anew twice: layout RL1 at 1.0 GHz (level
``jst_realign``) and layout RG1 in the 1.1 GHz grade (level
``jst_fast_realign``). Sign-off runs S13 and S14 signed them off. Figures
in this record come from those runs unless another is named.

Lost frames after late errors
-----------------------------

With the lanes at +200 ppm, an error in word 4093, 4094 or 4095 of one
lane leaves the next frame's markers already in the buffers when the
search begins. Every head then holds its marker a few cycles later with
the fill that the merge had, and the four settling rounds that follow
added four more words. The marker round's drift decision takes back one
word a frame against the 0.82 that 200 ppm adds, so each such
realignment left the fill about three words higher. Errors every few
frames raised it until the leading lane reached the 28-word fill limit,
which discarded the markers, set the timeout bit and lost the next frame.

The settling now ends with the first round in which every lane's fill is
at least 6 words, the middle of the drop and repeat window, and after four
rounds at the latest (``eco/realign/realign_rtl.patch``, one more
condition on the end of the ingress's START state). A marker that reaches
an empty buffer comes with a fill of one or two words and still settles
four rounds, so every alignment after a drained search is timed as
before. Markers that were already waiting settle one round.

A probe in a scratch copy of the bench, not committed, made an error in
word 4093 to 4095 of a random lane every fourth frame and printed the
fills at every marker round:

============================== ========================= =========================
figure                         release 1.3's RTL         release 2.1's RTL
============================== ========================= =========================
skew 0: smallest fill at the   12, 14, 17, 19, 21, 24,   8 to 10, over 27 errors
realignments, words            then a timeout at error 6
skew 12: largest fill seen     28 words, a timeout at    23 words, over 30 errors
                               the third error
timeout bit after an error     set (skew 0: sixth error) never
============================== ========================= =========================

The same probe timed the marker round that aligns after a drained search
at 28.0 to 28.9 core cycles after the fourth marker was sampled at its
pins, over 31 alignments of the resets, markers and skew runs, and at 40
to 50 cycles when the markers were already waiting.

The bench change ``eco/realign/realign_bench.patch`` adds a late-error
phase to the ``skew_fast`` run, which keeps its earlier checks. Five errors
at 12 words of skew and then, after a lane reset that levels lanes 1 to 3
with lane 0, eight errors at no skew replace word 4093, 4094 or 4095 of a
random lane with an idle or a reserved word in every other frame. After
each error the ingress must realign at the next frame, the errors register
must hold that lane's out-of-place bit alone, and the next frame must give
all 16,376 strobes. The design keeps its twelve runs.

========================================= ======================= =======================
``skew_fast`` with the new phase          release 1.3's RTL       release 2.1's RTL
========================================= ======================= =======================
1.0 GHz                                   FAIL at the fourth      pass, 13 errors
                                          error (skew 12) and the
                                          seventh (skew 0)
1.1 GHz grade                             FAIL, the same errors   pass, 13 errors
errors register after the failing error   0x120, 0x180            only the lane's bit
leading lane's fill (bench estimate)      28 words at 12 skew     23 (22 in the grade)
whole bench, twelve runs                  not run                 20 of 20 at both speeds
========================================= ======================= =======================

The failing lines on release 1.3's RTL at 1.0 GHz included "no
realignment after the error at word 4093 of lane 1", "errors register
0x00000120 has unexpected bits 0x00000100" and "frame 17 after the error
at word 4093 of lane 1 gave 0 strobes, expected 16376". The frame after
the error was lost whole, where the first report of the fault counted 98
to 136 strobes in it; the register values agree. The reference model
needed no change, since it does not model the ingress's timing.

The phase lengthens ``skew_fast`` from 172 to 609 us of simulated time
(1.8 to 2.7 s of wall time before, 5.4 to 8.6 s after), and the twelve
runs took 29.6 to 35.6 s of their 40 s budget. With four sign-off runs
side by side the command once counted 41 s and noted it. The planted
fault ``settle_four_rounds`` puts the old settling back and is caught by
this run.

Notch
-----

``flow/route.tcl`` pulled every notch blockage back from the faces by two
of its layer's pitches before global routing, so that the lane pins did
not touch a blockage that the router takes for wide metal. That left one
wire's room for the block along both faces inside the notch. The
blockages now reach the faces on every layer but each face's pin layer,
M3 at the north face and M4 at the east face, which stand back by the
spacing between a pin and the blockage, 18 and 72 nm, too narrow for a
shape. The notch check (``scripts/check_notch_clear.tcl``) reads a final
DEF and fails on any shape that covers area in the notch.

=========================================== ========== ========== ==========
figure                                      GL1        RL1        RG1
=========================================== ========== ========== ==========
routing blockages at the faces              2 pitches  pin layer  pin layer
shapes of the final DEF in the notch        0          0          0
metal or via shapes of the GDS in the notch 0          0          0
detailed-route violations                   0          0          0
=========================================== ========== ========== ==========

GL1 is release 2.0's layout, rebuilt byte-equal this session and checked
with the same script. The final layouts of releases 1.0 to 1.3, rebuilt at
commit 8e81d2a byte-equal to run R6's ("4 equal, 0 differ or missing"),
fail the check with the same 24 shapes each: "Notch check failed: 24
shapes in the notch (3 on M2, 4 on M3, 6 on M4, 4 on M6, 3 on M7, 1 on V2,
1 on V3, 2 on V6)", on the nets ``_0032_``, ``_0039_``, ``_0046_`` and
``_0051_``, at most 41 nm inside the faces near the bend. A routing of GL1's database with the new blockages
also ended with 0 violations, an empty notch and the same pins. The GDS
of each holds two boxes in the notch on layers that are no mask layers,
235/0 (the bounding box) and 31/0 (the notch's placement blockage).

Gray-bus spread
---------------

``scripts/gray_bus_report.tcl`` took each bit's delay from its own launch
flop's clock pin, so the skew between the bus's flops did not enter the
spread. It now takes each bit's arrival at its first stage with the launch
clock's latency, counted from the capture clock's arrival at that stage,
and times the clock network without derates. The worst spread at SS:

============== ====================== ====================== ======================
report         GL1                    RL1                    RG1
============== ====================== ====================== ======================
old            71.8 ps (lane 2 wptr)  109.0 ps (lane 1 rptr) 113.2 ps (lane 1 rptr)
new            85.1 ps (lane 2 wptr)  125.0 ps (lane 1 rptr) 123.1 ps (lane 1 rptr)
============== ====================== ====================== ======================

The old figures on RL1 and RG1 come from the script of commit 8e81d2a run
on the same DEF and SPEF. The planted fault ``gray_launch_clock_late`` adds
150 ps to the clock net of one launch flop alone; on GL1 the new report
reads 206, 184 and 173 ps of spread at SS, TT and FF and fails, and the old
one read 44.6 ps and passed.

Layouts
-------

The patched RTL was synthesized once by release 1.3's script and
constraints (29,931 cells, 2.7 um² more than release 1.3's) and
equivalence proved both layouts' netlists after global placement equal to
it. The two layouts take release 1.0's settings; the grade's take its
constraints as release 2.0's did.

===== ================================= ====== ======= ========= ======== === =======================
run   layout                            setup  hold FF overflow  outline  DRC result
===== ================================= ====== ======= ========= ======== === =======================
RT1   1.0 GHz, old keep-out             +27.3  +15.7   0         160.38   0   outline too large
RT2   1.1 GHz, old keep-out                            1 edge    160.38       stopped at global route
RT3   1.0 GHz, new keep-out             +27.3  +16.3   0         160.38   0   pins moved
RT4   1.1 GHz, new keep-out             +25.4  +12.2   0         160.38   0   pins moved
RL1   1.0 GHz, new keep-out, frozen     +26.5  +9.3    0         158.76   0   released
RG1   1.1 GHz, new keep-out, frozen     +27.4  +12.0   0         158.76   0   released
===== ================================= ====== ======= ========= ======== === =======================

Slack is the flow's final report in ps (setup at SS, hold at FF); the
outline is the width in um. The first four runs took their outline from
the netlist at 53% utilization, as every layout had, and the revision's
2.7 um² more rounded the height to the next step: 160.38 by 106.92 um,
17,148 um² against the 16,804 um² limit, with every pin moved. The
outline is now the setting ``OUTLINE_HEIGHT = 105.84``, and the floorplan
check fails on another height (it did on RT3's floorplan). RT2's one
overflowing edge lay on M6 at the west pin edge of pattern bank 3
(x 19.95 um, y 84.93 um), one track over the derated capacity with free
tracks; the runs with the new keep-out routed without overflow, and no
setting was changed for it. Routing RL1 and RG1 again after a comment
changed in ``flow/overflow.tcl`` gave byte-equal final DEFs.

Sign-off
--------

``signoff run signoff/jst_realign.toml --record -j 7`` on RL1 and
``signoff run signoff/jst_fast_realign.toml --record -j 7`` on RG1 ran side
by side on the files of commit fe3a7f5, from 22:04 and 22:05 UTC. They
ended::

    SIGNOFF PASS jst_realign: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS jst_fast_realign: 30 passed; not applicable: frozen, antenna, levels, record

and wrote each configuration's 15 figures into ``runs/signoff.csv``
(record not compared, as for a first record). S14 ended at 00:28 UTC,
after 143 minutes, and S13 at 00:48 UTC, after 164 minutes.

============== =============================== ===============================
check          S13 (RL1, 1.0 GHz)              S14 (RG1, 1.1 GHz)
============== =============================== ===============================
setup, SS      +34.3 ps func, +321.1 ps shift  +36.9 ps func, +311.6 ps shift
setup, TT / FF +253.5 / +336.3 ps              +196.5 / +273.8 ps
hold           +42.8 SS, +27.0 TT, +12.2 FF ps +36.0 SS, +23.6 TT, +12.4 FF ps
IR drop        VDD 1.06%, VSS 1.16%            VDD 1.17%, VSS 1.28%
power, TT      74.43 mW                        81.99 mW
bench          20 of 20                        20 of 20
coverage       99.31% lines, 99.11% branches   99.31% lines, 99.11% branches
mutants        30 of 30, 20 of 20 in control   30 of 30, 20 of 20 in control
gatesim        24 of 24                        24 of 24
faults         15 of 15                        9 of 9
equiv          all outputs, 4,628 registers    all outputs, 4,628 registers
goals          1 edge a cycle, latency 10,     1 edge a cycle, latency 10,
               16,803 um²                      16,803 um²
============== =============================== ===============================

The uncovered lines are those of release 1.3, among them the ingress's
exit from the settling on a lane reset or the fill limit. The command's
equivalence rests 507 of 15,013 compare points of the limit unit on
20,000 random cycles, as it notes; the flow's netlist after global
placement was proved equal to the RTL in full (``make realign-equivalence``
and ``make fast-realign-equivalence``, "EQUIVALENT (exit 0)").

CI
--

A clean clone of commit 27d7d80, whose files equal release 2.1's but for
the documents and records, ran ``env HOME= bash .ci/run`` and printed "10
passed, 0 failed" after 3,617 s. It shared the machine with the last hour
of runs S13 and S14 and the start of a release run, so the times are not
those of CI alone. The longest lane, the 1.0 GHz bench with coverage, took
3,615 s (bench 20 of 20, coverage passed); the grade's bench took 1,191 s;
the flow lane took 97, 24, 171 and 23 s for the place, equivalence, early
and floorplan steps at 1.0 GHz and 38, 19, 155 and 33 s in the grade.

Release run R10
---------------

A clean clone of bcf1d8d with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_SIDE=2 SIGNOFF_JOBS=7`` from
00:49 UTC. The builds (sources, synthesis, both layouts, views and own
checks) took 21 minutes, and their final DEFs and text views were
byte-equal to RL1's and RG1's. The two sign-off runs it had started were
stopped after a minute and started again by hand in the clone with the
same command but more jobs for the larger fault list (``signoff run
signoff/jst_realign.toml -j 9 --release`` and ``signoff run
signoff/jst_fast_realign.toml -j 6 --release``, from 01:11 UTC). They
ended::

    SIGNOFF PASS jst_realign: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS jst_fast_realign: 31 passed; not applicable: frozen, antenna, levels

at 03:08 UTC. Both report.json files say release true and verdict PASS,
the record check passed 17 of 17 against S13's and S14's figures, and
the faults check 15 of 15 and 9 of 9.

Not run: 14 words of lane skew (48 ns) in the grade, which the mended
settling would leave at 25 words by the specification's derivation;
coverage, mutants and gate-level runs at 1200 MHz.
