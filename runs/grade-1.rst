Speed grades G1: the bench with the ring clock apart
=====================================================

Run G1 put the bench of releases 1.0 and 1.3, with the core clock at 1100
and 1200 MHz (0.909 and 0.833 ns), the lanes at four core periods less 200 ppm
and ring_clk at 10 ns, through the design and bench checks of the sign-off
command (``make grade``). All four pass.

Cause and fix
-------------

The bench drew every clock from the core period, so a faster core also ran
the ring faster, and the command's clock check would have found ring_clk at
8.33 ns. The ring period is now a plusarg of its own (``+ring_period_ns``,
10 ns by default). Moving it apart brought out three faults of the bench,
each seen in a trial of the simulator before the fix:

* The core clock advanced by rounded half periods. At 0.833 ns each half
  period of 0.4165 ns rounds to a whole picosecond, so the core ran about
  0.1% off its nominal rate, several times the 200 ppm between the lanes
  and the core that the ingress absorbs. With only this reverted, five runs
  of release 1.0 (workload, skew_fast, skew_slow, calibration, markers)
  failed at 0.833 ns on records that gave no event. The core clock now
  keeps absolute edge times, as the lanes already did.
* A core reset started one core period after a ring rising edge. At 1 GHz
  that falls just after a core falling edge, but at 0.909 ns it could fall
  just before one, and the monitor took a strobe of a record from before the
  reset (``event d0d88016 while no record can be processed`` in
  resets_alone). The pulse now starts 0.3 core periods after the first core
  falling edge that follows the ring edge, which is the same instant at
  1 GHz.
* The single-shot phase aimed its re-arms with a lead of 425 core edges and
  fitted its ring traffic into holdoffs of 2,000 and 8,000 edges, all
  written for a ratio of 10. At 0.909 ns the re-arm frame ended 41 edges
  before the aimed strobe instead of inside its window. These windows, the
  write window of one ring period, the read window of one 12-period
  handshake and the other holdoffs that ring traffic must fit in now follow
  from the two periods, rounded up to whole core edges.

The reset pulses of the ring and the core are counted in ring periods (4
and 5), so that the release keeps its place after a ring edge.

Results
-------

Each figure is a run's seconds as the command ran it in Verilator, with
``-j 4`` on a machine shared with another sign-off run, so the same run
varied by up to 1.3 s between two runs of identical simulations (markers of
release 1.0). Release 1.1 and 1.3 run saturation as an extra bench, which
the bench check does not run; it passed in each case when run by hand from
the command's build.

====================== ====== ===== ====== ===== ====== ===== ====== ====== ====== ======
run                    1.0    1.0   1.1    1.1   1.3    1.3   1.0    1.0    1.3    1.3
                       before after before after before after 1100   1200   1100   1200
====================== ====== ===== ====== ===== ====== ===== ====== ====== ====== ======
workload               0.55   0.69  0.45   0.39  0.55   0.68  0.64   0.66   0.62   0.65
skew_fast              0.78   0.82  1.46   1.54  0.91   1.12  1.37   1.34   0.83   1.46
skew_slow              1.35   1.33  1.33   1.47  1.07   1.61  1.55   0.74   1.40   1.30
resets_alone           1.56   1.95  2.02   1.29  1.98   2.17  1.49   1.18   2.17   1.39
resets_together        0.67   0.51  0.58   0.37  0.65   0.70  0.69   0.66   0.58   0.78
calibration            0.75   1.29  1.09   1.61  1.16   1.46  1.14   0.86   1.03   1.02
banks                  0.41   0.42  0.45   0.47  0.39   0.45  0.39   0.37   0.39   0.35
ring                   0.91   1.24  1.27   0.74  1.10   1.39  1.50   1.49   0.88   1.62
markers                1.84   3.17  2.94   2.41  2.73   2.80  2.17   2.44   1.93   2.40
long_runs              0.35   0.27  0.37   0.38  0.43   0.22  0.36   0.21   0.25   0.42
saturation             0.47   0.50  .      .     .      .     0.27   0.29   .      .
settling               0.68   0.70  0.79   0.54  0.90   0.55  0.49   0.84   0.55   0.91
holdoff                .      .     1.87   2.83  3.41   3.99  .      .      4.65   4.84
all runs               10.3   12.9  14.6   14.0  15.3   17.1  12.1   11.1   15.3   17.2
====================== ====== ===== ====== ===== ====== ===== ====== ====== ====== ======

Every run stays far inside the command's 40 seconds for all runs together.

At 1 GHz every run of the three releases prints what it printed before,
apart from these lines:

* the line of the ``$finish`` call, since the bench file is longer;
* the ring run's clock and reset counts of the command's probe, 1,710 core
  edges more, from the write and read of address 0x0E that the ring run now
  makes;
* in release 1.3, the holdoff run's two closing lines (one more strobe and
  three more reads of armed, 32,752 more records judged), from the new
  check that an arm holds through a calibration while the tables are valid.

At the faster grades the holdoff run of release 1.3 met a re-arm in the
cycle of a disarming strobe 2 times at 1100 MHz and once at 1200 MHz (2
times at 1 GHz), out of 18 aimed attempts.

What was not checked
--------------------

* The lane reset pulses still count core periods, like the lane clocks, so
  at 1200 MHz a 20 ns lane reset of the bench lasts 16.7 ns, five lane
  periods, which is below the 20 ns that the interface note gives for
  1 GHz.
* The interface note ("Interface of the jitter-separation trigger",
  sections Trigger holdoff and Single-shot trigger) bounds a write's effect
  by 10 core cycles after its frame ends, which is one ring period at 1 GHz.
  The bench takes one ring period at every grade, 12 edges at 1100 MHz and
  13 at 1200 MHz. By the RTL (two synchronizer stages, the accept and the
  register write) a write lands at the fourth core edge after the frame's
  end at every grade, inside either bound, but the note does not yet state
  the window for a faster grade.
* Coverage, mutants and gate-level runs were not run at the faster grades.
