Release 2.2: core resets just before a frame's markers
======================================================

Release 2.2's bench gains one phase, for a fault that every bench run
passed: ``rtl/jst_sync.sv`` with the first stage reset to ones
(``sync_first <= '1``). The RTL, the layouts RL2 and RG2 and their views
are unchanged. Release run R11 signed off both levels from a clean clone
(section Release run R11).

The fault
---------

``jst_sync`` is the two-stage synchronizer of every clock crossing. With
its first stage reset to ones, the second stage shows all ones for one
cycle after its reset ends. Of its instances:

* the ingress's write-pointer synchronizers, reset by the core reset, show
  the Gray code 111111 for one core cycle, that is 42 words written. The
  ingress reads ahead of the real write pointer and runs through every
  stale entry of each lane buffer before it is level with the writer
  again. A probe in a scratch build saw each lane's buffer look full for
  one lane cycle during that pass and drop a word, about 84 ns after the
  release;
* each lane's read-pointer synchronizer shows all ones in the first lane
  cycle after its reset, while the lane's write pointer is still 0, so
  the buffer-full compare stays false. In a scratch build with the fault
  in those synchronizers alone, the compare was never true in any of the
  bench's thirteen runs (the twelve and ``saturation``), and each run
  printed the same as on the clean RTL;
* the request and acknowledge synchronizers of the ring handshakes have
  their reset tied low, so the changed line never acts there.

The bench's core resets come hundreds of words before the next markers.
By the time those arrive the ingress is level with the writers again,
and the stale words it read were records, which the search discards, so
every run passed: the sign-off command's design and bench checks on the
1.0 GHz files with the fault gave 14 of 14 and 20 of 20.

A sweep in a scratch build at 1.0 GHz, seed 4, released one core reset
alone in each frame, 0 to 44 words before the leading lane's marker, and
read the status and errors registers at word 300 of that frame:

================ ===================================== ==================================
words before     clean RTL                             with the fault
================ ===================================== ==================================
0, 1             not aligned, timeout bit (0x100):     the same
                 the leading lane's marker comes
                 before its reset has released
2 to 20          aligned, errors 0                     not aligned, errors 0x100, 0x101,
                                                       0x102, 0x104, 0x108, 0x111 or
                                                       0x088 (timeout, tag and
                                                       out-of-place bits)
21 to 44         aligned, errors 0                     aligned, errors 0
================ ===================================== ==================================

The phase
---------

``eco/realign/realign_bench.patch`` ends the ``resets_alone`` run with six
core resets alone while the lanes run. Each lasts 16 lane words (58 ns or
more at the lane periods of both grades) and core_rst_n rises 4, 8, 12,
16, 20 and 24 words before the leading lane's marker of the next frame.
At word 300 of that frame the status must read aligned with no error
(bits [3:0] 0100) and the errors register 0, as the interface notes ask:
core reset empties every lane buffer on both sides and the ingress aligns
at the next markers (section Resets), and a buffer word is read only once
the synchronized write pointer shows it written (the specification,
section Clocks, resets and crossings). The run then takes 317 us of core
time at 1.0 GHz, against 221 us before.

In scratch builds with the simulator, the whole run passed on the clean
RTL at both core periods, and with the fault it failed at 4, 8, 12, 16
and 20 words before the markers, at 1.0 GHz::

    ERROR at 233548.3 ns: status 0x00000008 in frame 14 after a core reset released 4 words before its markers, expected aligned without an error
    ERROR at 234688.3 ns: errors register 0x00000101 in frame 14 after a core reset released 4 words before its markers

and in the same five places at 0.909 ns. Both configurations of release
2.2 list the fault as ``sync_first_set``
(``tests/faults/realign_sync_first_set.patch``), caught by
``resets_alone``.

Release run R11
---------------

A clean clone of commit 9f0a13b with an empty build folder and the locked
files ran ``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``
from 06:12 UTC. The sources, synthesis, both layouts, their views and own
checks were built by 06:29, and the two sign-off runs then went side by
side: S21 (``signoff/jst_realign.toml`` on RL2) ended at 09:58 and S22
(``signoff/jst_fast_realign.toml`` on RG2) at 10:05. make exited with 0::

    S21  SIGNOFF PASS jst_realign: 31 passed; not applicable: frozen, antenna, levels
    S22  SIGNOFF PASS jst_fast_realign: 31 passed; not applicable: frozen, antenna, levels

Both reports have release true and nothing not run. The rebuilt check
found every committed view equal to the one built in the clone (6 of 6
each). From the reports:

=================== =============================== ===============================
check               S21, RL2 (1.0 GHz)              S22, RG2 (1.1 GHz)
=================== =============================== ===============================
bench, gatesim      20 of 20, 24 of 24              20 of 20, 24 of 24
coverage            99.313% lines, 99.117% branches 99.313% lines, 99.117% branches
mutants             30 of 30, control 20 of 20      30 of 30, control 20 of 20
faults              17 of 17 (4,984 s)              11 of 11 (4,907 s)
record              17 of 17                        17 of 17
IR drop VDD / VSS   1.06% / 1.16%                   1.17% / 1.28%
DRC                 0 violations                    0 violations
=================== =============================== ===============================

The faults check caught ``sync_first_set`` in both::

    S21  caught by bench:run/test=resets_alone,seed=4: BENCH FAIL, after: ERROR at 233548.3 ns: status 0x00000008 in frame 14 after a core reset released 4 words before its markers, expected aligned without an error
    S22  caught by bench:run/test=resets_alone,seed=4: BENCH FAIL, after: ERROR at 212558.0 ns: status 0x00000008 in frame 14 after a core reset released 4 words before its markers, expected aligned without an error

Each report's figures equal those that ``runs/signoff.csv`` records for
its level, to that file's rounding, and the coverage, mutants and IR
figures equal S19's and S20's (``runs/realign-2.rst``). The bench noted that its twelve runs
took 118 s (S21) and 121 s (S22), over the 40 s that the command advises.

Not run
-------

A CI run at this commit. The fault against the benches of releases 1.0 to 2.1, which have no core
reset just before a frame's markers.
