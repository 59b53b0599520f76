Interface of the jitter-separation trigger
==========================================

This note gives everything that is seen at the ports and the ring
registers of level ``jst``, with the arithmetic of every stage. The
reference model and the testbench are written from it alone. Numbers are
decimal unless they carry ``0x``. Signed values are two's complement, and
``>>>`` is an arithmetic shift, so it rounds toward minus infinity.

Ports
-----

All inputs are sampled on rising edges. ``NUM_TRACKERS`` is a parameter of
the top (5, within the accepted 3 to 5) and ``SCAN_CHAINS`` is 16.

==================== ====== ========= ====================================================
port                 dir    clock     use
==================== ====== ========= ====================================================
core_clk             in               core clock, 1.0 GHz
core_rst_n           in     (async)   core reset, active low
lane_clk0..3         in               recovered lane clocks, 250 MHz ±200 ppm
lane_rst_n0..3       in     (async)   lane resets, active low
lane_data0..3[39:0]  in     lane_clkN one lane word each lane_clkN cycle
ring_clk             in               ring clock, 100 MHz
ring_rst_n           in     (async)   ring reset, active low
ring_data_in         in     ring_clk  ring serial data
ring_frame_in        in     ring_clk  ring frame, high for each bit of a frame
ring_data_out        out    ring_clk  ring serial data to the next stop
ring_frame_out       out    ring_clk  ring frame to the next stop
trig_valid           out    core_clk  trigger strobe, one cycle per event
trig_event[31:0]     out    core_clk  event record, meaningful while trig_valid is high
scan_en              in               scan shift enable (0 in functional mode)
scan_in[15:0]        in               scan chain inputs
scan_out[15:0]       out              scan chain outputs (low in the RTL)
==================== ====== ========= ====================================================

Every output is driven by a flop. ``trig_valid`` has no handshake: an
event is never held back or repeated. From release 1.1 a trigger holdoff,
and from release 1.3 the single-shot mode, can suppress an event, which
then never reaches the ports.

Lane word
---------

Each lane delivers one 40-bit word in every lane_clk cycle.

=========== ============ ==========================================================
bits        field        meaning
=========== ============ ==========================================================
[39:38]     type         0 idle, 1 edge record, 2 marker, 3 reserved
[37:27]     run          bit periods since the previous edge, 1 to 2047, saturating
[26]        polarity     1 for a rising data edge
[25:18]     coarse       signed count of coarse periods from reference to data edge
[17:9]      fine_ref     fine code of the CDR reference edge, 0 to 511
[8:0]       fine_data    fine code of the data edge, 0 to 511
=========== ============ ==========================================================

Only edge records carry fields. Idle, marker and reserved words carry no
meaning below bit 38.

Stream and framing
------------------

The four lanes carry one interleaved stream: edge record k is on lane
k mod 4. Lane words are numbered in frames of 4,096. Word 0 of a frame is
a marker and word 1 is an idle, on every lane at the same word index, and
words 2 to 4,095 are edge records. A frame therefore holds 16,376 edge
records, and record k of a frame sits in word 2 + (k div 4) of lane
k mod 4. Consecutive edge records alternate in polarity.

The lanes run from one transmitter clock, so their word rates are equal on
average and within ±200 ppm of core_clk/4. Their phases differ, and the
block absorbs up to 12 words of lane-to-lane skew.

Merge
-----

Each lane word is written into that lane's 32-word elastic buffer with a
6-bit write sequence tag, which counts the words that arrive on the lane
(written or not). A word sampled at lane edge n is written into the buffer
at lane edge n + 1. A word that arrives when the buffer is full is not
written.

The reader in the core domain works in rounds of four core cycles. In a
round it takes one word from each lane in the order 0, 1, 2, 3. Edge
records become merged records, one a cycle, and marker and idle words
leave an empty cycle. The merged record register holds the fields of the
lane word and the merge timestamp (below).

Alignment
  After reset and after any ingress error the reader searches. On each
  lane whose head is not a marker it discards words, two in every three
  core cycles while the lane holds words. A lane that has its marker at
  the head waits for the others. The wait ends without alignment at the
  first of these:

  * 56 core cycles (14 words) pass after the first marker reaches its
    head without all four lanes holding their markers;
  * a lane that holds its marker has a fill of 28 words or more (the fill
    as defined under Drift).

  The waiting markers are then discarded, the timeout bit is set and the
  search goes on. When all four hold their marker and every lane's fill
  (as defined under Drift) is at least 4 words, the bottom of the window
  below, the markers were already waiting, as after an error in the last
  words of a frame. The cycle in which the search sees the fourth of them
  at its head is then the first turn of the marker round: it takes lane
  0's marker, and lanes 1 to 3 follow in the next three cycles. The merge
  would have taken these markers no earlier, so the realignment leaves
  every fill no higher than the merge would have left it. Otherwise the
  reader settles for one to four rounds and then takes the four markers
  in one round. The settling ends with the first round at whose last
  cycle every lane's fill is at least 6 words, the middle of the window,
  and after four rounds at the latest, so that the smallest fill starts
  inside the window. A marker that reaches an empty buffer comes with a
  fill of one or two words and settles four rounds. Releases 1.0 to 2.0
  settle four rounds in every case, and release 2.1 one to four rounds,
  also before markers that were already waiting. The fill limit of 28
  words also holds in the cycle in which the fourth marker reaches its
  head and during the settling, and reaching it there discards the four
  markers and sets the timeout bit in the same way. If the limit is not
  reached, the ingress is aligned. The marker round raises ``rec_marker``
  and, when it aligns, the alignment pulse, both in the cycle of lane 3's
  marker.

  When the fourth lane's marker reaches an empty buffer, the marker round
  that aligns ends 24 to 26 core cycles after the lane edge that writes
  that marker (edge n + 1). When the markers were already waiting, it ends
  4 core cycles after the last of them reaches its head with every fill at
  least 4 words, and otherwise 9 cycles after it when the settling takes
  one round, and 4 cycles later for each further round.

Drift
  In the round after the marker round the reader deals with the idle
  word. It takes the fill of each lane's buffer in the last cycle of the
  marker round (words seen written in the core domain, which lags the
  writer by the synchronizer, less words taken) and uses the smallest.
  Above 8 words it drops the idles, so the first records follow in the
  round after the marker round. Below 4 it leaves one empty round before
  the idle round. Otherwise it takes the idles in one round. The
  decision is the same for all lanes. The status counters ``drops`` and
  ``repeats`` count the decision of every aligned marker round, also when
  the idle round then fails a check.

  One drop or repeat a frame takes back the 0.82 words that 200 ppm adds
  or removes in a frame, so the smallest fill stays within a word or two
  of the window. A realignment after an error leaves it there, because
  markers that were already waiting are taken no later than the merge
  would have taken them (Alignment), so this holds however often such
  errors come, also in every frame. The specification derives the bound.

Checks
  Once aligned, the reader expects every lane's marker at word 0 of each
  frame and its idle at word 1, and an edge record at every other word.
  A marker or idle elsewhere, a missing marker or idle, or a reserved
  type sets that lane's out-of-place bit. A tag that is not one more than
  the lane's previous tag (modulo 64) sets its tag bit (the tag is not
  checked in the round that aligns), an empty buffer at a lane's turn sets
  the empty bit, and a lane reset sets its lane-reset bit. A word that
  fails a check is discarded. One fault can set more than one bit: a lost
  marker also ends the other lanes' wait at the timeout or the fill
  limit, and a lane reset can also set that lane's out-of-place, tag or
  empty bit. The ingress then leaves the aligned state and realigns at the
  next markers, discarding every word until then. The records lost are
  those from the error to the next marker. Because no lane holds its
  marker beyond a fill of 28 words, no buffer can overflow (the
  specification derives the limit).

Merge timestamp
  core_clk rising edges are numbered from the first edge at which
  core_rst_n is sampled high after being low, which is edge 0. The merge
  timestamp of a record is the low 16 bits of the number of the edge that
  loads it into the merged record register. The trigger of a record is
  loaded into trig_valid by edge timestamp + 10, exactly, unless a
  holdoff (Trigger holdoff) or the single-shot mode (Single-shot trigger)
  suppresses it.

Record pipeline
---------------

Records never stall. The bank and table accesses that need them are
given per stage in the specification. What follows is the function, record
by record. A record is *processed* when the tables are valid and
tracking has resumed (see Calibration). Unprocessed edge records still
advance the pattern history and the tracker phases.

Linearization
  Each interpolator has a table of 512 entries of 16 bits. Entry b holds
  a 15-bit bin center ``center[b]`` in bits [14:0] and an empty flag in
  bit 15. ``cd = center_data[fine_data]`` and
  ``cr = center_ref[fine_ref]``, both unsigned.

Time interval error
  ``full = (coarse << 15) + cr - cd`` with coarse sign-extended, computed
  in 24 bits, then ``tie = sat12(full >>> tie_shift)``, where ``sat12``
  clamps to -2048..2047. The center LSB is one coarse period / 32,768,
  so the TIE LSB is one coarse period × 2^(tie_shift - 15).

Decalibration
  For each processed record whose data entry has the empty flag set, the
  data table's decalibration counter increments, and likewise for the
  reference entry and the reference counter. The counters are 16 bits and
  saturate at 65,535. They clear at core reset and at the start of each
  calibration.

Pattern history
  A 10-bit history h, cleared by core reset and by the alignment pulse.
  For each merged edge record with run r and polarity pol, v = not pol is
  the level of the bits since the previous edge, and
  ``h = ((h << r) | (v ? 2^min(r,10) - 1 : 0)) & 1023``. The pattern of
  the record is this new h, so p[0] is the bit just before the edge.

Pattern average
  Each pattern p has an entry of a 20-bit signed average ``avg`` with 8
  fraction bits (TIE LSB / 256) and a 12-bit count ``cnt``. For each
  processed record, with ``avg`` and ``cnt`` the entry's values after all
  earlier records:

  * ``s = min(bitlen(cnt), s_max_eff)``, where bitlen(0) = 0 and
    bitlen(c) = floor(log2 c) + 1, and ``s_max_eff = min(s_max, 8)``
  * ``r_ddj = tie - (avg >>> 8)`` (13 bits)
  * ``settled = (cnt >= min_count)``
  * ``avg' = sat20(avg + ((tie << 8) >>> s) - (avg >>> s))``
  * ``cnt' = min(cnt + 1, 4095)``

  The entries are cleared (avg 0, cnt 0) after core reset and at the end
  of each calibration. The order of updates is the record order, so two
  records of the same pattern in consecutive cycles see each other. When
  several earlier records of the pattern are still in the pipeline, the
  update starts from the result of the nearest one.

Tone trackers
  Tracker t has a 20-bit phase ``ph``, cleared by core reset and by the
  alignment pulse. For each merged edge record,
  ``ph = (ph + fcw[t] * run) mod 2^20``. With ``i = ph[19:10]``,
  ``q = i[9:8]`` and ``j = i[7:0]``, the table
  ``Q[j] = round(2047 * sin(2π (j + 0.5) / 1024))`` gives
  ``sine(i) = Q[j], Q[255-j], -Q[j], -Q[255-j]`` for q = 0, 1, 2, 3.
  The record's ``sn = sine(i)`` and ``cs = sine((i + 256) mod 1024)``.

  Each tracker has weights ``wi`` and ``wq``, 20-bit signed with 8
  fraction bits, cleared by core reset. The prediction of a processed
  record is ``pred = (wi * sn + wq * cs) >>> 19`` (13 bits), or 0 while
  pj_enable is 0.

  The weights adapt by delayed LMS with D = 6: the prediction for
  processed record m uses the weights after the updates of every
  processed record up to m - 6 and none after. An alignment pulse
  discards the updates not yet applied (those of the records still in the
  pipeline) but keeps the weights, so the first six processed records
  after it see the weights as they were. Core reset clears the weights. The update of a processed record
  is ``wi = sat20(wi + sat20((r_pj * sn) >>> mu_shift))`` and the same for
  ``wq`` with ``cs``. It is zero when the record is not settled or
  pj_enable is 0.

Residual and limits
  ``r_pj = clamp(r_ddj - sum over trackers of pred, -8191, 8191)``
  (14 bits). For each processed record:

  * ``peak = settled and |r_pj| >= peak_limit``
  * if settled, ``ms = ms - (ms >> k_eff) + (r_pj^2 << (12 - k_eff))``,
    where ``ms`` is a 38-bit unsigned mean square with 12 fraction bits
    (cleared by core reset) and ``k_eff = min(k_rms, 12)``
  * ``rms = settled and ms >= (ms_limit << 12)``, with ms after this
    record's update
  * the record triggers when ``trig_enable and (peak or rms)``

  A record that is not settled never triggers and changes neither ms nor
  the weights.

Event record
------------

=========== ============ ======================================================
bits        field        meaning
=========== ============ ======================================================
[31:16]     timestamp    merge timestamp of the record
[15]        peak         the peak test failed
[14]        rms          the mean-square test failed
[13:0]      residual     r_pj, signed
=========== ============ ======================================================

Trigger holdoff
---------------

From release 1.1 the block holds off the trigger after each strobe, so
that the acquisition controller can re-arm before the next event. A
strobe is a cycle in which trig_valid is high. After a strobe in cycle
t, no strobe is given in cycles t+1 to t+H, where H is the value of the
``holdoff`` register in cycle t. Cycle t+H+1 can carry the next strobe.

A record that triggers (above) when its strobe would fall inside a
holdoff is suppressed. trig_valid stays 0, trig_event keeps the record
of the last strobe, and ``events`` does not advance. A suppressed record
neither starts nor extends a holdoff. Processing is not affected, so the
mean square, the weights and the pattern averages update exactly as for
a record that gives a strobe.

* H is taken in each strobe's cycle, so a write during a holdoff
  applies from the next strobe. The cycle in which a write takes effect is
  not seen at the ports, so a strobe given within 10 core cycles after the
  ring_clk edge at which the write's frame ends takes the old or the new
  value. Every later strobe takes the new one.
* Holdoffs are counted in core cycles at the port. With H = 65,535 two
  strobes can be 65,536 cycles apart and carry the same timestamp.
* With ``holdoff`` at 0 the block behaves as release 1.0.
* Core reset clears ``holdoff`` and ends a holdoff in progress. A
  calibration does not end one, and neither does a ring reset.
* A strobe that is not suppressed keeps the latency of release 1.0, and
  every edge record is still taken in its cycle.

Single-shot trigger
-------------------

From release 1.3 the block has a single-shot mode, the single
acquisition of an oscilloscope: the trigger fires once and then waits
until the acquisition controller re-arms it.

* ``single`` (control bit 7) selects the mode. It is written by every
  control write, like ``trig_enable``, resets to 0 and reads back.
* ``arm`` (control bit 10) arms the block when a control write carries it
  at 1. Like ``cal_start`` and ``error_clear`` it is a command: it is not
  stored and reads 0.
* ``armed`` (status bit 7) reads the armed state while ``single`` is 1,
  and 0 while ``single`` is 0.

The armed state is set by a control write with ``arm`` at 1, whatever the
other bits of that write. While ``single`` is 1, a strobe clears it in
the strobe's own cycle: the core_clk edge that raises trig_valid also
disarms. Core reset clears it. Nothing else changes it: no other control
write (``trig_enable``, ``pj_enable``, ``cal_start``, ``error_clear``, or
``single`` itself), no write to another register, no ring reset and no
calibration. So the controller's ordinary control writes never re-arm the
trigger by accident. While ``single`` is 0 strobes do not disarm, and an
``arm`` written then is kept for when ``single`` is set.

While ``single`` is 1 and the block is not armed, a record that triggers
is suppressed exactly as inside a holdoff (Trigger holdoff): trig_valid
stays 0, trig_event keeps the record of the last strobe, ``events`` does
not advance, and processing (mean square, weights, pattern averages)
goes on unchanged. A suppressed record neither starts nor extends a
holdoff.

* With a holdoff: a strobe needs both the holdoff to be over and, while
  ``single`` is 1, the armed state. A re-arm during a holdoff gives no
  strobe before the holdoff ends; the first triggering record after it
  strobes and disarms.
* A re-arm and a disarming strobe in the same core cycle: the re-arm
  wins, and the block stays armed after that strobe.
* The cycle in which a write takes effect is not seen at the ports. A
  strobe given within 10 core cycles after the ring_clk edge at which the
  re-arming write's frame ends may come before the write, in its cycle
  or after it, so it may leave the block armed or disarmed; a triggering
  record in that window while the block was disarmed may be suppressed
  or strobe. A read of ``armed`` after the window tells which.
* Clearing ``single`` while disarmed lets the next triggering record
  strobe, as in release 1.2.
* With ``single`` at 0 and ``arm`` never written, trig_valid, trig_event
  and every register read are those of release 1.2, cycle for cycle. The
  trigger latency of a strobe that is not suppressed (10 core cycles from
  the merged record register) and the throughput do not change.

To take one acquisition, the controller writes control with
``trig_enable``, ``single`` and ``arm`` at 1, waits for trig_valid (or
polls ``armed`` until it reads 0), reads the event, and writes control
again with ``arm`` at 1 for the next one. Its other control writes keep
``single`` at 1 and ``arm`` at 0.

Calibration
-----------

A calibration starts when ``cal_start`` is written while no calibration
runs (it is ignored while one runs). A calibration runs, and ``cal_busy``
reads 1, from the ``cal_start`` write until ``tables_valid`` is set. A
``cal_start`` after that starts a new calibration. The write clears
``tables_valid``, so no
record is processed from the one that enters the merged record register
in that cycle on, and it clears the decalibration counters, which stay at
0 until tracking resumes. Records already past E0 finish and may still
trigger. The calibration takes ``cal_k`` when it starts, and a later write
applies to the next calibration. An aligned marker round counts wherever
a step below waits for one, including the round that aligns.

1. Both tables are cleared (256 cycles).
2. The histogram starts with the first edge record after the next aligned
   marker round that follows the clear. Counting every other merged edge
   record (the first, third, fifth and so on), it adds one to entry
   fine_data of the data table and entry fine_ref of the reference table,
   until N = 2^k records have been counted (k = 8 + cal_k, 8 to 15). The
   record that arrives while a count is written back is never counted.
3. The rebuild walks the 256 words of each table in order, in 512 cycles.
   For bins b = 0 to 511 with counts c_b and cum_0 = 0,
   ``center[b] = min(32767, (cum_b + (c_b >> 1)) << (15 - k))`` computed
   in 16 bits, the empty flag is ``c_b == 0``, and cum_{b+1} = cum_b + c_b.
4. The pattern averages are cleared (128 cycles).
5. ``tables_valid`` is set, and processing resumes with the first edge
   record after the next aligned marker round.

If the ingress loses alignment during the histogram, counting goes on
with the records merged after it realigns. The alternation runs over
every edge record merged during the histogram, so it carries on across a
loss of alignment.

After core reset ``tables_valid`` is 0, because the tables may hold
counts or random contents, so nothing is processed and nothing triggers
until a calibration has completed.

Configuration ring
------------------

The ring stop is a 40-bit chain on ring_clk. At each ring_clk edge
``ring_frame_out`` takes ``ring_frame_in``. At each edge where
``ring_frame_in`` is 1, ``ring_data_out`` takes ``chain[0]`` and the chain
shifts, ``chain = {ring_data_in, chain[39:1]}``. So the stop passes on its
old contents first, LSB first, and a frame of 40 bits leaves the new
command in the chain. A frame counts only if the stop saw
``ring_frame_in`` low after its reset ended and before the frame began.
A frame that does not count still shifts through the chain, and only its
command is dropped.

A frame ends at the first edge where ``ring_frame_in`` is 0 after a 1.
The chain then holds a command:

======== ========== =============================================
bits     field      meaning
======== ========== =============================================
[39]     write      1 write, 0 read
[38:32]  address    register address
[31:0]   data       value to write (ignored for a read)
======== ========== =============================================

A write is passed to the core by a four-phase load handshake, and a read
by a four-phase snapshot handshake, each with the idle state as its
reset value on both sides. For a read, the core captures the register,
and the ring stop loads ``{overrun, address, value}`` into the chain, so
the next frame carries it out. The read value is loaded only while
``ring_frame_in`` is 0; if a frame is running when it arrives, it is
dropped and ``overrun`` is set.

A frame that ends while a handshake is still in progress is dropped and
sets the ring stop's sticky ``overrun`` bit, which is carried out in bit
39 of the next read response and then cleared. A handshake takes at most
12 ring_clk cycles, so frames that end at least 16 ring_clk cycles apart
never meet. A frame ends at most every 40 cycles when frames are full
length. A read's response loads only if ``ring_frame_in`` stays low until
its handshake ends, at most 12 ring_clk cycles after the read's frame.
Writes alone run at the full rate.

Registers
---------

Core configuration registers, with their reset values. Fields not listed
read 0 and ignore writes. Writes to status registers and to unmapped
addresses are ignored, and those read 0.

======= ============= ========= ==================================================
address name          reset     fields
======= ============= ========= ==================================================
0x00    control       0         [0] trig_enable, [1] pj_enable, [7] single
                                (from release 1.3), [8] cal_start (write 1,
                                reads 0), [9] error_clear (write 1, reads 0),
                                [10] arm (write 1, reads 0; from release 1.3)
0x01    cal_config    0         [2:0] cal_k, N = 2^(8 + cal_k)
0x02    tie_config    4         [3:0] tie_shift
0x03    ddj_config    0x1008    [3:0] s_max, [15:8] min_count
0x04    peak_limit    0x3FFF    [13:0] peak_limit
0x05    ms_limit      0x3FFFFFF [25:0] ms_limit, in LSB squared
0x06    rms_config    8         [3:0] k_rms
0x07    pj_config     16        [4:0] mu_shift
0x08+t  fcw_t         0         [19:0] fcw of tracker t, t < NUM_TRACKERS
0x0D    holdoff       0         [15:0] trigger holdoff in core cycles (from
                                release 1.1)
======= ============= ========= ==================================================

Status registers, read only:

======= ============= ==========================================================
address name          fields
======= ============= ==========================================================
0x10    status        [0] tables_valid, [1] cal_busy, [2] aligned,
                      [3] error (any bit of errors), [7] armed (0 while
                      single is 0; from release 1.3)
0x11    errors        sticky: [3:0] tag break per lane, [7:4] marker or idle
                      out of place per lane, [8] marker timeout,
                      [12:9] lane reset per lane, [13] empty buffer
0x12    decal         [15:0] data table, [31:16] reference table
0x13    events        [31:0] strobes given since core reset, wrapping
0x14    mean_square   [31:0] ms >> 12 (below 2^26, so it never saturates)
0x15    adjust        [15:0] idle drops, [31:16] idle repeats, wrapping
0x16    build         [7:0] NUM_TRACKERS
======= ============= ==========================================================

``error_clear`` clears the sticky error bits. Realignment does not wait
for it. The overrun bit is cleared by ring reset. When core reset
withdraws a request that is still high, overrun is set; a core reset after
a handshake has finished sets nothing.

A configuration write takes effect within two core cycles after the
core's synchronizer shows the load request. A record merged more than one
ring period (10 core cycles at 1.0 GHz) before the ring_clk edge that ends
a write's frame takes the old value of every field, and one merged more
than one ring period after it the new value. A record in between may take
either, even for two uses of one field.

Resets
------

Each reset input is synchronized into its own domain by two stages and
acts synchronously. Assertion and release are both seen two to three
cycles of the domain's clock after the input changes.

============ ========== ========================================================
reset        minimum    effect of this reset alone
============ ========== ========================================================
core_rst_n   50 ns      Configuration to its defaults, without a load, and
                        a trigger holdoff in progress ends. The single-shot
                        trigger is disarmed.
                        tables_valid, errors, counters, pattern history,
                        phases, weights and ms cleared. Every lane buffer is
                        emptied on both sides, and a ring handshake in
                        progress is withdrawn. After release the pattern
                        averages are cleared (128 cycles), and the ingress
                        aligns at the next markers.
lane_rst_nN  20 ns      Lane N's buffer is emptied on both sides and its tag
                        restarts at 0. The ingress records a lane-reset error
                        and realigns at the next markers after the release.
ring_rst_n   40 ns      The chain clears to 0. The overrun bit and the ring side
                        of both handshakes return to idle. The core's
                        configuration is kept. A load already requested either
                        completes with the frame's data or does not happen.
============ ========== ========================================================

The minimum covers every synchronizer that the reset must reach: core
reset reaches each lane domain and the ring domain, so 50 ns holds it
for at least four ring_clk cycles.

While the logic behind a port is in reset the port accepts nothing:

* lane words that arrive before lane N's synchronized reset releases (up
  to three lane_clk cycles after lane_rst_nN rises), or while core reset
  holds the lane, are not written;
* the ring stop ignores frames until it sees ring_frame_in low after its
  reset releases;
* while core reset is active, as seen in the ring domain, frames still
  pass along the ring but their commands are dropped and set overrun. A
  request raised before the core reset is withdrawn. After core reset the
  core accepts a request only after it has seen the request low.
* trig_valid is 0 while core reset is active and until the first
  processed record reaches it. trig_event is 0 after core reset, is loaded
  only with a strobe and holds the last event between strobes.
* ring_data_out and ring_frame_out are 0 while the ring reset is active.

Where requests meet
-------------------

=========================================== ==========================================
case                                        outcome
=========================================== ==========================================
two records of one pattern within 3 cycles  each sees the other's update (forwarded)
records of one pattern further apart        read from the bank, already written
cal_start during a calibration              ignored
cal_start during tracking                   processing stops at once, then as above
frame end during a handshake                command dropped, overrun set
read response while a frame runs            response dropped, overrun set
core reset during a ring handshake          request withdrawn, no load, overrun set
ring reset during a load                    load completes with the frame's data or
                                            not at all
lane reset or lane error during traffic     all lanes discard until the next markers
lost marker or lane reset at a marker round the other lanes wait until the timeout or
                                            the fill limit, then discard as above
fill limit reached as the fourth marker     the four markers are discarded, timeout bit
arrives or during the settling              set, the search goes on
error_clear together with a new error       the new error stays set
a record triggers in the last cycle of a    suppressed; a record in the next cycle
holdoff                                     gives a strobe
a strobe within 10 core cycles after the    that strobe's holdoff takes the old or
end of a holdoff write's frame              the new value, the order is free; every
                                            later strobe takes the new value
holdoff written during a holdoff            the holdoff in progress keeps its length
core reset during a holdoff                 holdoff ends, the register reads 0
calibration started during a holdoff        the holdoff runs to its end
a record triggers while single is 1 and the suppressed, the block stays disarmed
block is disarmed
arm written during a holdoff                the holdoff runs to its end, then the
                                            first triggering record strobes
arm written in the cycle of a disarming     the re-arm wins: the block stays armed
strobe
a strobe within 10 core cycles after the    the block may be left armed or
end of an arming write's frame              disarmed; a read of armed tells which
control write with arm at 0 while disarmed  the block stays disarmed, whatever the
(trig_enable, pj_enable, cal_start,         other bits
error_clear, single)
core reset while armed                      disarmed, single reads 0
=========================================== ==========================================

Speed grade at 1.1 GHz
----------------------

From release 2.0 the block also comes as a 1.1 GHz grade. Level
``jst_fast`` (release 2.0) has release 1.3's function, cycle for cycle, so
it settles 16 core cycles before every marker round that aligns. Level
``jst_fast_realign``, release 2.2's grade, has release 2.2's function, cycle
for cycle. The ports and registers of both are those above. core_clk runs at 0.909 ns, each lane clock
at 3.6352 ns (a quarter of the core clock, 200 ppm fast, rounded down to
0.1 ps) and ring_clk at 10 ns, and scan shift stays at 100 MHz. A rule
above that counts core cycles holds at the grade in core cycles, so only
its length in ns changes. The 12 words of lane-to-lane skew that the
block absorbs (section Stream and framing) are 43.6 ns at the grade. The
windows that verification needs at the grade:

=============================================== =========================== ============================
window                                          count                       at the grade
=============================================== =========================== ============================
merged record register to trig_valid            10 core cycles, exactly     9.09 ns
configuration write in effect, after the core's 2 core cycles at most       1.82 ns
synchronizer shows the load request
write's effect after the ring_clk edge that     1 ring cycle                10 ns, 11.0 core cycles
ends its frame (holdoff, arm), order free
status capture after the ring_clk edge that     12 ring cycles at most      120 ns, 132.0 core cycles
ends a read's frame
ring handshake                                  12 ring cycles at most      120 ns
frame ends that never meet a handshake          16 ring cycles apart        160 ns
holdoff of H                                    H core cycles               H × 0.909 ns (65,535:
                                                                            59.57 us)
reset seen, after the input changes             2 to 3 cycles of its domain core 1.82 to 2.73 ns, lane
                                                                            7.27 to 10.91 ns, ring 20 to
                                                                            30 ns
marker wait, from the first marker at a head    56 core cycles (14 words)   50.90 ns
settling before the marker round                none with markers waiting   none, or 3.64 to 14.54 ns
                                                and every fill at least 4,  (``jst_fast``: 14.54 ns)
                                                else 4 to 16 core cycles
                                                (``jst_fast``: 16)
table clear, rebuild, pattern bank clear        256, 512, 128 core cycles   232.70, 465.41, 116.35 ns
=============================================== =========================== ============================

Where the sections Trigger holdoff and Single-shot trigger, and the table
of Where requests meet, give a window of 10 core cycles after the
ring_clk edge at which a write's frame ends, that window is one ring
period at 1.0 GHz, and it stays one ring period (10 ns) at the grade.
At 0.909 ns that is 11.0 core cycles. The testbench rounds it up: a strobe
in any of the 12 core cycles that follow the last core edge before that
ring_clk edge may take the old or the new value, and every later strobe
takes the new one. The first strobe that an arming write lets through
comes no later than one core cycle after the window. Likewise a read
captures its register within 12 ring cycles (120 ns) after the end of its
frame, which the testbench counts as 133 core cycles at the grade. A
controller that fits ring traffic into a holdoff must count the holdoff
at 0.909 ns a cycle.

Minimum reset lengths at the grade:

============ ========== ================================================
reset        minimum    in cycles at the grade
============ ========== ================================================
core_rst_n   50 ns      5 ring cycles, 55.0 core cycles, 13.75 lane
                        cycles
lane_rst_nN  18.18 ns   20 core cycles, five lane periods
                        (5 × 3.6352 = 18.176 ns)
ring_rst_n   40 ns      4 ring cycles, 44.0 core cycles
============ ========== ================================================

The core and ring resets keep their lengths in ns, because they are
counted in ring cycles. The testbench's lane resets count core periods,
so they last five lane periods, 20 × 0.909 = 18.18 ns at the grade,
against 20 ns at 1.0 GHz, where 20 ns is also five lane periods. The
grade's minimum is therefore five lane periods and 20 core cycles, not
20 ns. The effect of each reset is that of the section Resets.
