Release 2.2: realignment behind a damaged last record of lane 3
===============================================================

Release 2.2 mends one fault of release 2.1's ingress and lays the mended
function out anew twice: layout RL2 at 1.0 GHz (level ``jst_realign``)
and layout RG2 in the 1.1 GHz grade (level ``jst_fast_realign``), with
release 2.1's flow, outline, pins and notch keep-out. Its whole sign-off
runs at the release bars are S19 and S20 (section Sign-off).

Lost frames after errors in the last record of lane 3
-----------------------------------------------------

The merge takes lane 3's word 4095, the last record of a frame, in the
cycle before it would take lane 0's next marker, so after an error in that
word every head already holds its marker and the search of release 2.1
ended at once. Its settling then took one round, and with the cycle that
enters it the marker round came 5 cycles later than the merge would have
taken the same markers, which raised every fill by 1.25 words. At +200 ppm
the drift correction takes back 0.18 words a frame net, so with such an
error every few frames the leading lane reached the 28-word fill limit,
the markers were discarded with the timeout bit and the next frame was
lost. Errors in words 4093 to 4095 of a random lane, which the late-error
phase of release 2.1 makes, average out, because an earlier error lets
the search discard faster than the merge.

When all four markers are at their heads and every lane's fill is at
least 4 words, the bottom of the drop and repeat window, the search cycle
that sees them is now the first turn of the marker round: it takes lane
0's marker, and the merge takes lanes 1 to 3 in the next three cycles
(``eco/realign/realign_rtl.patch``, the signal ``waiting_start`` of the
ingress). After an error in lane 3's last record that is the cycle in
which the merge would have taken lane 0's marker; after an error in an
earlier word it is earlier. Otherwise the START state settles as in
release 2.1, which an alignment from empty buffers always takes, since
the last marker then comes with a fill of one or two words.

Bench
-----

``eco/realign/realign_bench.patch`` keeps the late-error phase of the
``skew_fast`` run and adds four phases after it, each of 150 frames at
+200 ppm: word 4095 of lane 3 replaced by an idle or a reserved word in
every frame, then in every fourth frame, at 12 words of lane skew, and the
same two after the lane reset that levels the lanes. Every frame's strobes
are counted (16,375 in a damaged frame, 16,376 in the others), and 1,000
words into each frame the errors register must show lane 3's out-of-place
bit alone after a damaged frame and nothing after another, and is cleared.
The bench's watchdog for this run is 14 ms of core time. The run now
simulates 11 ms, against 609 us before.

Runs in scratch builds of the bench with the patch (1.0 GHz, ``skew_fast``
seed 2):

========================================== ================================== ============================
RTL                                        result                             first failing line
========================================== ================================== ============================
release 2.1 (``eco/realign`` at bcf1d8d)   BENCH FAIL in the first phase      "errors register 0x00000180
                                           (every frame, 12 words of skew),   has unexpected bits
                                           after the error in frame 26, the   0x00000100", then "no event
                                           timeout bit and frame 27 lost      for record 6416 of frame 27"
release 2.2                                BENCH PASS, 0 frames short in
                                           each of the four phases
========================================== ================================== ============================

The planted fault ``settle_one_round`` puts release 2.1's settling round
back (``waiting_start`` held at 0) and failed the same way;
``settle_four_rounds`` (releases 1.0 to 2.0) still fails the late-error
phase ("no realignment after the error at word 4093 of lane 1").
``wait_fill_limit`` and ``settle_four_rounds`` were written again for the
new line numbers of ``jst_ingress.sv``.

The sign-off configuration's design and bench checks on the 1.0 GHz files
(``signoff run signoff/jst_realign.toml --only design,bench``) passed 14
of 14 and 20 of 20, and noted that the twelve runs took 182 s in all,
over the 40 s it advises; ``skew_fast`` took 152 s of it with layouts
building beside it.

The same probe (below) printed every lane's fill at the end of each
marker round that aligned in ``skew_fast`` on release 2.2's RTL:

=========================================== ======= ================ ===============
phase                                       rounds  smallest fill    largest fill
=========================================== ======= ================ ===============
every frame, 12 words of skew               150     8 to 9 words     21 to 22 words
every fourth frame, 12 words of skew        38      8 to 9           21 to 22
every frame, no skew                        150     8 to 9           10 to 11
every fourth frame, no skew                 38      8 to 9           10 to 11
=========================================== ======= ================ ===============

The largest fill that any lane reached while the ingress was aligned was
22 words over the whole run, the figure that the specification derives
for a good alignment, 6 below the fill limit.

Alignment latency
-----------------

A probe in a scratch copy of the bench, not committed, timed each
alignment pulse from the lane edge that writes the last marker (edge
n + 1) and from the core edge at which the last marker reached its head,
over the ``markers``, ``resets_alone``, ``resets_together``, ``skew_slow``
and ``skew_fast`` runs on release 2.2's RTL:

============================================ ======= ===================================
alignment                                    count   marker round's end
============================================ ======= ===================================
from empty buffers (settling four rounds)    31      24.03 to 24.91 core cycles after
                                                     edge n + 1; 21 after the last head
markers already waiting, every fill >= 4     144     4 core cycles after the last head
============================================ ======= ===================================

No realignment behind waiting markers met a fill below 4 in these runs, so
the settling after such markers (9 cycles after the last head for one
round, 4 more for each further round) is read from the RTL, not measured.

Layouts
-------

The patched RTL was synthesized once by release 1.3's script and
constraints, and both layouts take release 2.1's flow unchanged.

===== ============================ ====== ======= ======== ==== ========== ======= ======
run   layout                       setup  hold FF overflow DRC  cell area  placed  result
===== ============================ ====== ======= ======== ==== ========== ======= ======
RL2   1.0 GHz                      +24.4  +12.0   0        0    7,152 um²  33,897  released
RG2   1.1 GHz                      +24.8  +12.0   0        0    7,171 um²  33,957  released
===== ============================ ====== ======= ======== ==== ========== ======= ======

Slack is the flow's final report in ps (setup at SS, hold at FF); placed
cells exclude fill, taps and macros. Both abstracts have the SIZE and pins
of ``views/jst.lef`` ("pins equal: SIZE 158.76 BY 105.84, 244 pins, 271
shapes"), and the floorplan check passed with the L at 53.43% utilization.
The own checks passed 8 of 8 on each layout (Gray buses, clocks, SLVT
share 11.0% and 18.0%, xcheck, scan shift of 16 chains, SDC, Liberty and
the notch, with no shape of the block in the notch). The Gray-bus report's
worst figures at SS are 258.8 ps of delay and 123.8 ps of spread (lane 1's
write pointer) at 1.0 GHz, and 229.1 ps and 113.9 ps (lane 2's write
pointer) in the grade. The layout faults were run by hand on the new
final layouts and each failed its check: ``notch_jog`` ("M3
lane_data0[10]: wire (13.392 52.839) to (13.410 52.929) um lies in the
notch"), ``gray_launch_clock_late`` (195 ps and 211 ps of spread at SS for
lane 1's write pointer) and ``gray_launch_far`` (442 ps and 454 ps).

Sign-off
--------

Runs S15 and S16, ``signoff run signoff/jst_realign.toml -j 6 --release``
on RL2 and ``signoff run signoff/jst_fast_realign.toml -j 6 --release`` on
RG2, started side by side at 06:33 UTC. In two hours every check that
ended passed (lock, rebuilt, placement, grid, size, structure, design,
LVS, equiv, crossings, parasitics, electrical, slack, corners, routing,
rtl, exceptions, clocks, constrained, sdc, power, IR, coverage, DRC and
bench 20 of 20 at 1.0 GHz; the same and macros in the grade, with bench
20 of 20), but the grade's gatesim failed 3 of 24 items::

    fail synth/test=skew_fast,seed=2: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    fail synth/test=skew_slow,seed=3: ... not run, since test=skew_fast,seed=2.seed1 had timed out

The netlist runs of ``skew_fast`` simulate 10 to 11 ms of core time at
about 5 us a second. Both runs were stopped at 08:34 UTC, before the
mutants and faults checks had ended, and the configurations now set
``patience = 3``. S15's and S16's reports were emptied by the next runs;
the list above is from their logs as they stood.

Before the release runs, ``signoff run ... --only
size,placement,routing,slack,power,exceptions,constrained --record`` on
RL2 and on RG2 wrote their figures into ``runs/signoff.csv``, since a
release run compares with the record and cannot write it:

============== =============================== ===============================
figure         RL2 (1.0 GHz)                   RG2 (1.1 GHz)
============== =============================== ===============================
setup, SS      +31.2 ps func, +237.6 ps shift  +31.8 ps func, +309.8 ps shift
setup, TT / FF +248.2 / +339.8 ps              +192.5 / +271.0 ps
hold           +41.7 SS, +23.0 TT, +9.5 FF ps  +41.4 SS, +26.1 TT, +12.1 FF ps
power, TT      74.40 mW                        81.79 mW
cells          29,818 synthesized, 33,897      29,818 synthesized, 33,957
               placed                          placed
wire           174,907 um                      176,555 um
============== =============================== ===============================

The worst hold path at FF is ``scan_in[8]`` to a scan input of
``limit.stamp[7][3]``, in both modes.

Runs S17 and S18, the same commands with ``-j 7`` and ``patience = 3``,
started side by side at 08:34 UTC.

At 11:50 UTC they had not ended. Every check but faults and record had
ended, and each had passed: in both runs lock, rebuilt, placement, grid,
size, design, structure, LVS, equiv, electrical, parasitics, slack,
corners, crossings, routing, macros, exceptions, clocks, constrained, sdc,
rtl, bench (20 of 20), power, IR, DRC, coverage, gatesim (24 of 24, the
netlist runs of ``skew_fast`` within the longer time-out), mutants and
goals. The faults check, which builds the bench again for each planted
fault, was still running.

S18 ended at 12:06 UTC::

    SIGNOFF PASS jst_fast_realign: 31 passed; not applicable: frozen, antenna, levels

with release true in its report.json, faults 10 of 10, record 17 of 17, IR
drop VDD 1.17% and VSS 1.28%, 81.79 mW, coverage 99.31% of lines and
99.12% of branches, mutants 30 of 30 and 20 of 20 in control. S17 had not
ended at that time. S17 ended at 12:26 UTC::

    SIGNOFF FAIL jst_realign (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Faults 15 of 16: ``gray_launch_far`` failed because its command fails
without the fault. On the clean RL2 DEF the Gray-bus report with
parasitics estimated from the placement (``CHECK_SPEF=``, as that fault's
command runs it) reads 151.1 ps of spread on lane 1's write pointer, over
the 150 ps limit; with the extracted SPEF the report reads 123.8 ps and
passes. Every other check of S17 passed.

The Gray-bus fault judged on the extracted SPEF
-----------------------------------------------

The fault moves the launch flop ``lanes[1].lane_rx.wptr_gray[2]`` to the
north-east corner of the L. The extracted SPEF still holds the wires to
its old place, which is why release 2.1's form of the fault estimated
every net from the placement; on RL2 that estimate is 27.3 ps more
pessimistic than the extraction on lane 1's write pointer and crosses the
limit without the fault. Two changes, which leave the layouts, their
views and every own check as they were:

* ``tests/faults/move_gray_launch.tcl`` takes the SPEF as a second
  argument and leaves out of it the five nets with a pin on the moved flop
  (D, QN, scan in, scan enable and clock). It fails unless the SPEF names
  the flop once and at least one net is left out; given a SPEF from which
  the flop's name had been taken out, it stopped with "no net of
  lanes[1].lane_rx.wptr_gray[2]$_SDFFE_PP0P_ left ...".
* The Gray-bus report, with ``CHECK_ESTIMATE_UNEXTRACTED=1``, first
  estimates every net from the placement and then reads the SPEF, which
  replaces the estimate of each net it holds.

By hand on RL2, slow corner: the full SPEF read over the estimates gives
the same table as the SPEF alone (123.8 ps on lane 1's write pointer);
the five nets left out with the flop in place give 123.7 ps; every net
estimated gives 151.1 ps; the flop moved and its nets left out gives
437.3 ps. In copies of the project, as the faults check runs them, the
clean command passed on RL2 and RG2 at all three corners, with reports
equal to the own checks' on the extracted SPEF but for the line that
names the parasitics, and the fault failed at every corner::

    RL2  ingress.lanes[1].wptr_synchronizer  437.3 ps SS, 305.8 ps TT, 233.4 ps FF
    RG2  ingress.lanes[1].wptr_synchronizer  453.0 ps SS, 315.7 ps TT, 240.3 ps FF

Both configurations of release 2.2 use this form; releases 1.0 to 2.0
keep theirs. The runs S17 and S18 are superseded by S19 and S20 below.

Release runs S19 and S20
------------------------

At commit d483f7d, ``signoff run signoff/jst_realign.toml --release -j 7``
(S19, RL2) and ``signoff run signoff/jst_fast_realign.toml --release -j 7``
(S20, RG2) started side by side at 13:43 UTC. S20 ended at 16:50 and S19
at 17:08::

    S19  SIGNOFF PASS jst_realign: 31 passed; not applicable: frozen, antenna, levels
    S20  SIGNOFF PASS jst_fast_realign: 31 passed; not applicable: frozen, antenna, levels

Both reports have release true and nothing not run. From them:

=================== =============================== ===============================
check               S19, RL2 (1.0 GHz)              S20, RG2 (1.1 GHz)
=================== =============================== ===============================
bench, gatesim      20 of 20, 24 of 24              20 of 20, 24 of 24
coverage            99.31% lines, 99.12% branches   99.31% lines, 99.12% branches
mutants             30 of 30, control 20 of 20      30 of 30, control 20 of 20
faults              16 of 16 (4,400 s)              10 of 10 (3,056 s)
record              17 of 17                        17 of 17
IR drop VDD / VSS   1.06% / 1.16% (8.14 mV at lane  1.17% / 1.28% (8.93 mV at lane
                    1's buffer)                     1's buffer)
DRC                 0 violations                    0 violations
=================== =============================== ===============================

The faults check ran ``gray_launch_far``'s command on a clean copy
("every bus within 800 ps and 150 ps" at slow, typical and fast) and on
the planted copy::

    left out of 6_final.spef: 5 nets of lanes[1].lane_rx.wptr_gray[2]$_SDFFE_PP0P_ (name *63606)
    gray_launch_far: the command exited with 2 and printed 'wptr_synchronizer: arrivals spread over'

Every figure in the reports of S17 and S18 is the same in S19 and S20
but the bench's simulation time (176 s and 166 s, against 185 s and
174 s).

Rebuild from a clean clone
--------------------------

A clean clone with an empty build folder first ran ``make -j2
realign-checks fast-realign-checks`` at commit 68049ee. Both floorplans
failed at once, because ``1_synth.odb`` of their layout did not exist yet.
Under ``make -j2`` the flow's own make had started ``do-1_synth`` and
``do-floorplan`` of one call side by side. The layout rules now run the
flow's make with ``-j1`` (commit c71bc14). A clean clone of c71bc14 then
built the sources, the synthesis, both layouts, their views and own checks
in 14 minutes (17:25 to 17:39 UTC). The synthesized netlist, the final
DEF, netlist, SPEF and SDC of each layout, its placed DEF and every text
view were byte-equal to those that S19 and S20 signed off, and the GDS
files were equal record by record apart from their date stamps. No sign-off
run was made in that clone.

In another clean clone of c71bc14, ``env HOME= bash .ci/run`` ran from
17:40 to 18:51 UTC and printed "10 passed, 0 failed". Its longest lanes::

    ci: realign-bench passed in 4217 s
    ci: fast-realign-bench passed in 1467 s

The 1.0 GHz lane runs the bench and coverage checks side by side. The
bench check's build ended at 18:03 UTC, and its twelve runs, 139 s in
all, ran from 18:48; the coverage check ended at 18:51. Where the 45
minutes between went was not traced. The other eight steps took 24 s to
223 s each.

Not run
-------

14 words of lane skew (48 ns) in the grade, which release 2.2 would leave
at 24 words by the specification's derivation; coverage, mutants and
gate-level runs at 1200 MHz; a release run from a clean clone of release
2.2's commit (S19 and S20 ran in the working checkout, on layouts built
there, which a clean clone rebuilt byte-equal).
