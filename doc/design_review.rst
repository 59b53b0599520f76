Design review
=============

The plan was reviewed before design work by reading concrete cases
through it (DR-1 to DR-12), and again later for four more cases (DR-13 to
DR-16). DR-17 came from the ingress protocol model. DR-18 to DR-22 come
from the review of the trigger holdoff of release 1.1, in which the RTL
change was read against the specification and its cases were simulated
alone and in the whole block. That review found no fault in the RTL, and
the five rows are faults of the specification and of the tests. DR-23 to
DR-27 are the cases read through the plan of the single-shot trigger of
release 1.3 before its RTL and bench were written. SG-1 to SG-6 are the
cases read through the plan and the limits of the 1.1 GHz speed grade of
release 2.0 before its synthesis and layout. RA-1 to RA-3 are faults
found after release 2.0 in the ingress, in the routing of the notch and in
the Gray-bus report, which release 2.1 mends. RA-4 is a fault of release
2.1's ingress, which release 2.2 mends. Each row gives the
failing case against the original plan, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A bit error removes one lane's marker. The other lanes wait at
       their markers for a whole frame, a lane buffer overflows after
       about 16 words, and thousands of records are lost before
       alignment returns. A spurious marker or a lane held in reset does
       the same.
     - high
     - The wait for markers is bounded at 14 words. Once aligned, markers
       are expected at their index and checked. An error sets a sticky
       bit and every lane discards until the next markers.
     - ``markers`` (lost marker, extra marker, lane in reset),
       ``resets_alone``, ``skew_fast`` and ``skew_slow`` (the latest lane
       held in reset for 100 words and released 5 words before its marker,
       aligned at that frame); the ingress model
   * - DR-2
     - With a toggle for the configuration load, a ring reset alone after
       an odd number of loads flips it, the core loads an all-zero chain
       and every record triggers. The core reset has the mirror fault.
     - high
     - Four-phase load and snapshot handshakes with the idle state as the
       reset value on both sides.
     - ``ring`` (ring reset and core reset alone after one and after two
       loads)
   * - DR-3
     - With no fraction bits in the pattern average and s = 12, an
       average of 1,000 against a TIE of 3,000 never moves.
     - high
     - Eight fraction bits, s at most 8, banks cleared after core reset
       and after each calibration.
     - ``saturation`` (s_max written as 12), ``long_runs`` (s_max 3)
   * - DR-4
     - A run field saturating at 31 loses phase on long runs, and a
       tone's prediction drifts into antiphase.
     - high
     - run[37:27] counts 1 to 2,047, coarse is [25:18].
     - ``long_runs``
   * - DR-5
     - Bins above the active range wrap their center from 2^15 to 0, and
       at k = 16 a single hot bin wraps its count to 0.
     - medium
     - Centers in 16 bits clamped at 32,767; k from 8 to 15.
     - ``calibration``
   * - DR-6
     - The kit's fakeram7_256x32 model ORs each write into the old word,
       so the clear leaves old bits and histogram counts grow wrongly.
     - high
     - Own models of all three macros with plain overwrite writes.
     - ``calibration`` and ``workload`` on RTL and on both netlists
       (gate simulation)
   * - DR-7
     - With the bank chosen by p[9:8], records three apart can use the
       same word of one bank, and the read of the later one is latched on
       the edge that writes the earlier, which the macro does not define.
     - medium
     - Bank {p[0], p[9]}, word p[8:2], half p[1], so records one or three
       apart always use different banks.
     - ``banks``; the pattern-bank model
   * - DR-8
     - A timestamp taken from the counter in the cycle that ends at E0
       reads an exact 10-edge pipeline as 11.
     - medium
     - The timestamp is the number of the edge that loads the merged
       record register, with the edges numbered from a stated origin.
     - ``workload`` (``FIGURE trigger_latency_cycles``), every event
       checked for exactly 10
   * - DR-9
     - A throughput window opened at the end of a calibration counts
       records still in the pipeline and reads below 1.0, and the merged
       register is not visible at the ports.
     - medium
     - Throughput is measured at the ports in a window with no marker,
       with every record triggering.
     - ``workload`` (``FIGURE edges_per_cycle``)
   * - DR-10
     - Asynchronous clock groups make every crossing a full false path
       and drop the 0.8 ns bound on the Gray buses, handshakes and resets.
     - high
     - No clock groups. Every ordered clock pair gets
       ``set_max_delay -ignore_clock_latency`` 0.8 ns and
       ``set_false_path -hold``.
     - early sign-off run in CI; the Gray-bus report
   * - DR-11
     - A port budget on ``ring_*`` also matches ring_clk and ring_rst_n.
     - medium
     - Separate budgets for ``ring_data_*`` and ``ring_frame_*``.
     - early sign-off run in CI
   * - DR-12
     - The locked cell ceiling of 100,000 lets synthesis grow to three
       times the estimate unnoticed.
     - medium
     - None in the limits: the figure is only a ceiling. The placed cell
       count is reported at every run against the estimate of 50,000.
     - the synthesis record and the runs table
   * - DR-13
     - A running mean square without fraction bits and k_rms = 10 adds
       900 >> 10 = 0 for a steady residual of 30 LSB, so the RMS test
       never fails.
     - high
     - The mean square carries 12 fraction bits and is compared with the
       limit at the same scale.
     - ``saturation`` (steady residual of about 30 LSB with k_rms = 10
       and ms_limit = 400)
   * - DR-14
     - After a bank clear the first edge of each pattern is tested with no
       average removed, so a pattern with a large steady offset triggers
       once per entry, possibly long after start-up.
     - medium
     - A record is settled only when its entry has min_count earlier
       updates. Unsettled records update the entry but skip the peak
       test, the mean square and the weights.
     - ``settling``
   * - DR-15
     - Core reset just after a frame end, with the ring side not reset,
       leaves the request high, and the core loads the old frame over its
       defaults after the reset, or hangs if it waits for a rising
       request.
     - high
     - Core reset is synchronized into the ring domain, where it withdraws
       the request and drops commands. After reset the core accepts a
       request only after it has seen the request low.
     - ``resets_together`` (core reset 1 ns after a frame end, and all
       resets in each cycle of a load and of a snapshot), ``ring`` (core
       reset alone 1 ns after a load frame and after a read frame end,
       with the overrun bit)
   * - DR-16
     - A core reset during a calibration leaves histogram counts in the
       tables, and records are then linearized with counts as centers.
     - high
     - Core reset clears tables_valid, which only a completed calibration
       sets, and no record is processed while it is clear.
     - ``settling`` (core reset in mid-calibration)
   * - DR-17
     - The ingress protocol model: a lane reset or lost marker at a marker
       round of the aligned state leaves the other lanes holding their
       markers from fills of about 22 words, and the 14-word wait takes
       them to about 36, past the 32-word buffer. An extra marker during a
       search gives 33 or more.
     - medium
     - The wait and the settling rounds also end, as at a timeout, when a
       waiting lane's fill reaches 28 words. The specification derives the
       limit.
     - ``markers`` (lost marker on the latest lane at about 20 words, and
       a reset of that lane at a marker round with an extra marker that
       comes between the fill limit and the timeout), ``skew_fast`` (lane
       reset at a marker round); both fail without the limit; the ingress
       model
   * - DR-18
     - A strobe's holdoff length depends on the cycle in which a holdoff
       write takes effect, which is not seen at the ports. With strobes
       in every cycle, a write of 1 over 0 took effect in a strobe's
       cycle, and that strobe kept the old length while the next took
       the new one. A bench could not tell which strobe the rule meant.
     - medium
     - The specification gives the window at the ports: a strobe within
       10 core cycles after the ring_clk edge that ends the write's frame
       takes the old or the new length, and every later strobe the new
       one.
     - ``holdoff`` (writes while strobes come in every cycle, either
       length accepted inside the window, exact gaps outside it)
   * - DR-19
     - The merge timestamp rule said every trigger reaches trig_valid at
       timestamp + 10, and the ports note said an event is never held
       back. A suppressed record triggers and never reaches the port.
     - low
     - Both statements now except a record that a holdoff suppresses.
     - ``holdoff`` (every strobe and every suppression checked against the
       model, cycle-exact)
   * - DR-20
     - With a holdoff of 65,535 the next strobe comes 65,536 cycles later
       and carries the same 16-bit timestamp, so a check that measures the
       gap from timestamps reads 0.
     - low
     - The specification says that holdoffs are counted in core cycles at
       the port.
     - ``holdoff`` (65,535 with triggers in every cycle, next strobe
       exactly 65,536 cycles later)
   * - DR-21
     - The ``ring`` run checks that the first address past the trackers
       reads 0 as unmapped. With five trackers that is 0x0D, now the
       holdoff register, so the check passes only because holdoff resets
       to 0.
     - low
     - None in ``ring``, which stays as in release 1.0. The ``holdoff``
       run writes and reads 0x0D. No run reads the first unmapped address
       of release 1.1 (0x0E).
     - ``holdoff`` (reads of holdoff through the ring)
   * - DR-22
     - The core reset row of the reset table did not say that a holdoff
       in progress ends.
     - low
     - The row now says it.
     - ``holdoff`` (core reset inside a 65,535 holdoff, then a strobe
       after recalibration well before the old holdoff would end; holdoff
       and events read 0)
   * - DR-23
     - The controller's ordinary control writes (a calibration start, an
       error clear, pj_enable) carry trig_enable at 1. If any control
       write with trig_enable at 1 armed the trigger, each of them would
       re-arm a single acquisition by accident.
     - high
     - Only a control write with ``arm`` (bit 10) at 1 arms. No other
       write, no ring reset and no calibration changes the armed state.
     - ``holdoff`` (while disarmed: holdoff, error clear, ``single``,
       calibration start and pj_enable writes, no strobe until ``arm``)
   * - DR-24
     - With ``single`` at 0 the block must read and trigger as release
       1.2, but a run that writes random words to control now sets the new
       bits and changes both.
     - medium
     - The new bits read 0 and change nothing while ``single`` is 0 and
       ``arm`` was never written. The model follows the new bits.
     - ``ring`` (random control words against the model, status bit 7),
       ``holdoff`` (release 1.2's reads with ``single`` at 0)
   * - DR-25
     - A re-arm and a disarming strobe in the same core cycle: the plan
       did not say whether the block stays armed.
     - medium
     - The re-arm wins. The RTL holds it with the assertion
       ``rearm_wins`` on the armed flop, and the interface notes give the
       10-cycle window in which a read of ``armed`` tells the outcome.
     - ``holdoff`` (re-arms aimed at expected strobes until the case has
       occurred; 2 of 18 in the strobe's cycle, counted in the log); the
       planted fault ``rearm_lost``
   * - DR-26
     - Single-shot cases in an extra bench would not count at a release,
       so coverage and mutants of the changed RTL would not see them.
     - medium
     - The single-shot phase is part of the ``holdoff`` run, one of the
       design's twelve, after its holdoff checks, which stay as they were.
     - ``holdoff``; coverage and mutants of jst_single
   * - DR-27
     - The read select is the change's tightest logic (+111 ps at SS in
       release 1.1), and a spare gate and its wires add delay to it.
     - low
     - The bit positions were chosen from release 1.2's setup slack at
       the read-back bits (bit 7, 350.7 ps at SS with 5% OCV, ``make
       single-read-slack`` on run SP1), and the address decodes are taken
       from existing decode nets.
     - ``make single-paths`` (worst read path through the spares 316.6
       ps at SS with 5% OCV, run SE1)
   * - SG-1
     - At 1.1 GHz the standard cells and the macros both draw about 10%
       more, so the block's drop of 1.16% on VSS (release 1.3) rises to
       about 1.24%, or 1.28% if leakage rose with the clock as well
       (1.16 × 1.1). With the 1.84% that the integration notes leave to
       the parent, the rail reaches 3.08 to 3.12%, and the limits still
       held the macros at their 1.0 GHz figures.
     - high
     - The grade's limits scale the macro figures for IR analysis by 1.1
       (1.1, 2.75 and 3.3 mW), and the power check takes the grade's own
       activity. The integration notes restate the parent's share from the
       grade's measured drop.
     - sign-off's IR check of jst_fast; the parent's share in the
       integration notes, section Release 2.0
   * - SG-2
     - 12 words and 48 ns of lane skew agree only at 250 MHz. At 275 MHz
       48 ns is 13.2 words, 14 at the worst phase, and the leading lane
       then reaches the 28-word fill wait limit in the settling rounds, so
       the ingress never aligns. The locked function cannot absorb it.
     - high
     - The grade absorbs 12 words, 43.6 ns at 275 MHz, and its documents
       give that as the PHY's skew budget. The 48 ns of the requirements
       is written down as a miss of the grade, with that reason.
     - ``skew_fast`` and ``skew_slow`` (12 words of skew at +200 and
       -200 ppm) at the grade's clocks, in the bench check of jst_fast
   * - SG-3
     - The floorplan check holds the starting utilization of the L to 52
       to 54%. The floorplan starts at 53.49%, which leaves about 64 um²
       of the 12,602 um² L. A tracker queue head loaded a cycle early in
       five trackers (about 200 flops) or carry-save products with a
       carry vector (about 260 flops) would overrun it.
     - high
     - Synthesis keeps release 1.3's area. Timing is gained first by
       repair after placement, SLVT cells of the same footprint and useful
       skew, and a restructuring of the RTL is taken only where its area
       fits what is left.
     - the floorplan check of the fast variant in CI
   * - SG-4
     - The scan ports' functional budget is half the period of the
       chain's clock, 0.5 ns for the core chains at 1.0 GHz. At 0.909 ns
       the constraints give 0.4545 ns, and a configuration that kept
       0.5 ns would fail the constraints check.
     - low
     - The grade's configuration takes half its own core period,
       0.4545 ns, for the scan ports in the functional mode.
     - early sign-off run of jst_fast in CI
   * - SG-5
     - At the grade the bench's lane resets last 20 core periods
       (18.18 ns) against the interface notes' 20 ns, and its order-free
       window after a write's frame is one ring period (12 core edges)
       against the notes' 10 core cycles.
     - low
     - The interface notes give the grade's windows in core cycles and in
       ns: the lane reset minimum as five lane periods (18.18 ns) and the
       window after a write's frame as one ring period (10 ns).
     - the locked bench at the grade's clocks: ``resets_alone``,
       ``resets_together`` and ``markers`` (lane resets), ``holdoff``
       (writes and re-arms inside the window)
   * - SG-6
     - The grade's lane period is 3.6352 ns, rounded down, while the bench
       grades of run G1 round to the nearest 0.1 ps (3.6353 ns), above the
       exact 3.63527 ns, and the speed study timed 909.1 ps and 3635.6 ps,
       both longer than the grade's periods. A constraint with a lane clock
       slower than the PHY may deliver would pass, and the study's margins
       are read at the wrong period.
     - low
     - The limits, the grade's design file and its constraints take
       3.6352 ns and 909.0 ps, rounded down as release 1.0's 3.9992 ns.
       The closure record compares each class's slack with the study's
       prediction read again at 909.0 ps.
     - sign-off's SDC check of jst_fast; the closure record of the grade
   * - RA-1
     - With the lanes at +200 ppm and an error in word 4093, 4094 or 4095
       of one lane every few frames, the next markers already wait in the
       buffers when the search begins, and the four settling rounds raise
       the fill by about three words at each realignment. The drift
       correction takes back one word a frame against 0.82, so the leading
       lane reaches the 28-word fill limit, the markers are discarded with
       the timeout bit, and a whole frame is lost (at the fourth such error
       with 12 words of skew, the seventh with none).
     - high
     - Release 2.1 ended the settling with the first round in which every
       lane's fill is at least 6 words, four rounds at the latest, so that
       markers that were already waiting settled one round; release 2.2
       takes them without settling (RA-4).
     - ``skew_fast``'s late-error phase (13 errors at 12 words of skew and
       at none, every next frame counted in full) at both speeds; fault
       ``settle_four_rounds``
   * - RA-2
     - The notch's routing blockages were pulled back two pitches from the
       faces on every layer, room for one wire of the block along both
       faces inside the notch, while the abstract obstructs the L alone. A
       wire there would short or crowd the PHY or the parent's wires to
       the lane pins, and neither DRC nor LVS of the block sees it. The
       final layouts of releases 1.0 to 1.3 hold 24 such shapes of four
       nets, within 41 nm of the faces near the bend.
     - medium
     - Only each face's pin layer is pulled back, by the spacing between a
       pin and the blockage (18 nm on M3, 72 nm on M4), too narrow for a
       shape. The notch check fails on any shape of the final layout in
       the notch.
     - the notch check in ``make checks`` of both layouts of release 2.1;
       fault ``notch_jog``
   * - RA-3
     - The Gray-bus report took each bit's delay from its own launch
       flop's clock pin, so the skew between a bus's launch flops and
       between its first stages did not enter the spread. A bus whose
       slowest wire sits on a late clock leaf would pass with more than
       150 ps of arrival spread.
     - low
     - The spread is taken on arrival at each first stage with the launch
       clock's latency, counted from the capture clock's arrival there;
       the 800 ps delay stays without clocks.
     - the Gray-bus report of both layouts of release 2.1; fault
       ``gray_launch_clock_late``
   * - RA-4
     - With the lanes at +200 ppm and word 4095 of lane 3, the last
       record of a frame, damaged every few frames, the search of release
       2.1 ends at once, but its settling round and the cycle that enters
       it take the markers 5 cycles after the merge would have taken them,
       which raises every fill by 1.25 words at each error. The drift
       correction takes back only 0.18 words a frame, so the leading lane
       reaches the 28-word fill limit and a whole frame is lost (at the
       thirteenth error with an error every fourth frame and 12 words of
       skew, at the seventh with an error in every frame).
     - high
     - When all four markers are at their heads and every fill is at least
       4 words, the search cycle that sees them is the first turn of the
       marker round and takes lane 0's marker, no later than the merge
       would have. The specification derives 22 words for a good
       alignment and a bound that holds with an error in every frame.
     - ``skew_fast``'s four phases of 150 frames with word 4095 of lane 3
       damaged in every frame and in every fourth frame, at 12 words of
       skew and at none, every frame counted and the errors register read
       between errors, at both speeds; fault ``settle_one_round``
