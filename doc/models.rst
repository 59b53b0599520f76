Protocol models
===============

Two protocols of the block are model-checked apart from the RTL: the
ingress, where four lanes fill their elastic buffers and the core reader
aligns, merges and recovers, and the pattern-bank pipeline, where each
record reads its entry at E2 and writes it back at E5 while later records
are already reading. Both models are written in Murphi and checked with
Rumur, at the smallest sizes at which requests collide. Each follows the
text of "Interface of the jitter-separation trigger" and "Jitter-separation
trigger: specification". Where neither text decides a point, the model
takes the RTL's choice, and the point is listed below as a decision.

Running
-------

``make model`` runs ``make -C model``, which is not part of CI. Rumur
(Debian package ``rumur``, version 2025.02.02) turns each model into C,
which is compiled with ``cc -O2 -mcx16`` and run with four threads. The
generated files go to ``build/model`` (``BUILD`` moves them). A run fails
on a failed check or invariant, on a deadlock, and after five minutes
(``LIMIT``). A failing run prints its counterexample.

========================== ============== ==============================================
run                        model          variant
========================== ============== ==============================================
ingress_markers            ingress.m      lost and extra markers, one per run
ingress_resets             ingress.m      lane resets, one per run
pattern_bank               pattern_bank.m p[0] alternates, the macro returns the old word
pattern_bank_undefined     pattern_bank.m p[0] alternates, an undefined word instead
pattern_bank_any_polarity  pattern_bank.m p[0] free, the macro returns the old word
========================== ============== ==============================================

Ingress
-------

The model holds the transmitter's word index, each lane's skew, buffer and
reset, and the core reader. A word carries its type, its word index and
frame, and whether a fault damaged it on the link. Idle fields (buffer
slots past the fill, the reader's position while it searches) are
undefined, so that states differ only in what the design can see.

Sizes
~~~~~

The sizes are cut down so that every lane, frame and fault case fits in a
run of a few minutes. They keep the relations that the behaviour depends
on.

================================ =============== =============== ================================
quantity                         design          model           rule
================================ =============== =============== ================================
frame                            4,096 words     17 words        longer than two waits, the skew
                                                                 and three words, so that no
                                                                 marker pairs with the next
                                                                 frame's
lane-to-lane skew                12 words        2 words
marker wait                      14 words        6 rounds        long enough that a wait to its
                                                                 timeout overflows the buffer,
                                                                 as in the design (see Buffer
                                                                 size)
empty round below, drop above    4, 8 words      2, 3 words
settling before the marker round 4 rounds        2 rounds        the lower threshold
discard while searching          2 words in 3    3, 3 and 2      the same rate
                                 cycles          words a round
drift                            0.82 words a    a word in 16    a lane loses a word at least
                                 frame           word times      as fast as in the design
fill limit                       28 words        12 words        above the highest fill of a
                                                                 good realignment (26 and 11)
elastic buffer                   32 words and    13 words        the limit and one word that the
                                 two head                        reader has not yet seen
                                 registers
faults                                           one per run
================================ =============== =============== ================================

Time and faults
~~~~~~~~~~~~~~~

One step of the model is a word time. In it every lane that is out of
reset writes the word that reaches it, and the core takes one round of
four cycles, taking one word from each lane in lane order. Each lane
writes either before or after the round, which stands for its phase
against the core's round and for the synchronizer's latency. Drift moves
the round across one lane's write at most every eight word times, in
either direction. Once it has passed every lane, the core takes one round
more, or one fewer, in a word time. With the lanes in any order, one lane
can then lose a whole word in 16 word times (0.94 frames), where 200 ppm
takes 1.22 frames in the design. The model's drift is faster, so the drop
and the empty round are tried harder than the design needs.

Faults are a lost marker (the marker arrives as an edge record), an extra
marker (an edge record arrives as a marker) and a lane reset of any
length, each on any lane at any time, including during the first
alignment.

Checks
~~~~~~

* Merged records come out in stream order. From the first alignment on,
  none is lost or repeated unless a fault came.
* After a fault, records ahead of the damaged word may still merge. Then
  nothing merges until the first record of the next frame after the fault,
  or after the release for a lane reset. A fault that comes during a search
  may also cost the frame after that one (see the decisions).
* Merging resumes before the transmitter has sent two frames past the one
  expected.
* The reader flags no error (empty buffer at a turn, marker or idle out of
  place, lane reset) unless a fault came.
* No damaged word is merged.
* No word arrives at a full buffer.
* No deadlock. Words keep arriving, so some rule is always enabled and this
  check cannot fail here.

Decisions
~~~~~~~~~

* While it searches, the reader discards two words per lane in three core
  cycles, which is as fast as its read-ahead of two words allows. That
  gives three, three and two words in successive rounds, and the model
  gives every lane the same pattern. An earlier version discarded one word
  a round, and the fills then never drained. A lane whose marker timed out
  stayed behind the others at the next markers (case I3), and lanes that
  waited through a long lane reset overflowed (case I4).
* The fill limit is checked at the start of each search and settling
  round, on the words that the lanes wrote before the round. When the last
  marker arrives in a round that reaches the limit, the limit wins, as in
  the RTL.
* The settling rounds and the marker wait share one timer, as in the RTL. A
  lane reset during the settling sends the reader back to the search, and
  the timer runs on from the settling count.
* The fill for the drop and the empty round is sampled after the four
  markers are taken, as the interface's "less words taken" says.
* A word that fails a check is taken and discarded. The later lanes of that
  round keep their heads, so a marker at a later lane's head waits for the
  others and times out, as the interface describes for a lost marker.
* During a search, an extra marker that comes less than a wait before a
  frame's markers pairs with the other lanes' real markers. The damaged
  lane's next turn finds an edge record or its real marker where the idle
  should be. When the settling has raised every fill above the drop
  threshold, that turn is in a drop round, and the lanes ahead of the
  damaged one have already merged the first records of the frame. Those
  records are correct and in order. The frame is then lost, and merging
  resumes at the frame after it (case I1).

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The 6-bit tag and its check. The model shows no write at a full buffer at
  its own size, so no tag breaks there.
* Reserved and damaged idle words, and more than one fault in a run.
* A core reset in mid-traffic, and the cycles inside a round. A round is
  one step, and a lane reset acts on both sides of the buffer at once, so
  the Gray pointer crossing at a lane reset is not covered.
* The reader's head registers and the writer's late view of the read
  pointer. The model's buffer holds every word written and not yet taken.
* The record fields, the merge timestamp, ``rec_marker`` and the alignment
  pulse.

Buffer size
~~~~~~~~~~~

The terms that make up a fill (skew, wait, thresholds, settling, rounds)
cannot all be scaled by one factor, so the design's 32 words do not carry
over. What the model keeps is the order of three fills: the highest fill
of a good realignment, the buffer, and the fill of a lane whose marker
waits out the timeout. In the design these are 26, 34 (the macro and the
two head registers) and 36 words. In the model they are 11, 13 and 14, so
a wait to its timeout overflows the buffer there too. That is why the
model waits six rounds. With a wait of four rounds (the skew and two
words) the timeout alone stopped every lane at 13 words, and the model
could not tell a design with the fill limit from one without it.

With the limit at 12 and a buffer of 13 every run passes. Without the
limit both runs overflow a 13-word buffer (cases I1 and I2). A buffer
equal to the limit overflows, because the round that reaches the limit
does not see the word written after it. A limit of 11 is reached in the
settling of a good realignment after an error at a frame's last word, so
that frame is lost too and the loss check fails.

The design's cases, counted in words that a lane holds with one word of
drift and one for the synchronizer, before and after the limit
("Jitter-separation trigger: specification", Memories, gives the bounds):

=================================================== ========== ==========
case                                                before     with limit
=================================================== ========== ==========
merging, smallest fill at the top of the window     22         22
realignment right after an error at a frame's last  28         28
word, so that settling follows at once
first alignment, the leading lane waits and settles 20         20
lane reset or lost marker at a marker round, the    37         29
later lanes wait out the bound (case I2)
extra marker in a search, then the real marker      33 or more 29
waits again (case I1)
=================================================== ========== ==========

Only the last two cases change, and they now stay within the 34 words
that a lane with a waiting marker can hold.

Pattern-bank pipeline
---------------------

The model steps one core cycle at a time through the stages of the
specification's Pipeline table, from the pattern register at E1 to the
pending results held at E5 and E6.

====== ===================================================================
edge   in the model
====== ===================================================================
E1     pattern register loaded, or a bubble
E2     bank read address into the macro, which returns the whole word as it
       was before this edge
E3     read data registered, and the record's pattern compared with those of
       the records one, two and three cycles ahead, registered
E4     4:1 forward select (nearest record first, then the macro word) and
       the update register loaded
E5     update register written to its half of the word, result held
E6     result held for the record three cycles behind
====== ===================================================================

A pattern has the bits that the mapping uses: p[0] and p[9] pick the bank,
p[8] the word and p[1] the half, with p[7:2] held at 0. That gives 16
entries in four banks of two words, so records two apart collide often.
Records come one per cycle in rounds of four, or a whole round of bubbles
(a marker, idle or empty round). The arithmetic is replaced by a version:
each update writes the value it read or was forwarded, plus one. The model
keeps every stored copy (bank half, macro output, read data register,
update register, pending results) as the number of updates of its entry
that it lacks, against a ghost copy of the entries that takes each update
in record order at E4. Bubble stages have their fields undefined.

Checks
~~~~~~

* Every update starts from the latest value of its entry, never from a
  stale or undefined one.
* No read meets a write of its word at one edge (first run only, see
  below).
* No deadlock. Records never stall, so this cannot fail here.

The first run lets p[0] alternate and the macro return the old word. The
second returns an undefined word when a read meets a write of its word and
drops the second check, so it shows that no update depends on what the
macro returns there. The third lets p[0] take any value, as when the link
breaks the alternation, with p[9] held at 0 to keep the run short.

Findings
~~~~~~~~

* With p[0] alternating, only the compare with the record two cycles ahead
  ever matches. The model still passes with the paths from one and three
  cycles ahead removed, and fails at once without the two-cycle path (case
  P1). The other two paths serve only records whose polarity breaks the
  alternation, which the interface's "two records of one pattern within 3
  cycles" row still covers. The bench needs such records, or mutants of
  those paths survive (case P2).
* With p[0] free, records n and n+3 can use one word of one bank. The read
  of n+3 is latched at the edge that writes n, and the update of n+3 is
  right only because the macro returns the old word. With an undefined word
  the third run fails (case P3). The specification's "no read meets a write
  to the same word" holds only while polarity alternates.
* With the bank taken from p[9:8], a read meets a write of its word within
  four records (case P4). The present mapping passes.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The average, the count, the step and the residual. A version stands for
  the whole 32-bit half.
* The bank clear after reset and calibration, and unprocessed records. All
  records update their entry.
* The pattern history. Patterns are free apart from p[0], which covers every
  sequence that a history can produce.
* Error rounds that merge part of a round. A search and its marker round
  always follow them, so no record within three cycles is skipped.

Results
-------

The runs below passed with Rumur 2025.02.02 and four threads. The ingress
runs take most of the five minutes, and a busy machine can push them
past it.

========================== ============ ============= ====== ==========
run                        states       rules fired   time   state size
========================== ============ ============= ====== ==========
ingress_markers            40,358,888   56,699,722    232 s  90 bytes
ingress_resets             30,220,470   60,499,236    176 s  90 bytes
pattern_bank               2,255,272    17,994,024    26 s   26 bytes
pattern_bank_undefined     2,255,272    17,994,024    26 s   26 bytes
pattern_bank_any_polarity  1,127,636    8,997,012     12 s   26 bytes
========================== ============ ============= ====== ==========

The checks were seen to fail on changed models: a discard of one word a
round (overflow, case I4), no fill limit with marker faults (overflow,
case I1) and with lane resets (overflow, case I2), a buffer equal to the
limit (overflow), a limit of 11 (a frame lost after a good realignment),
the two-cycle forward path removed (stale value, case P1), the undefined word
with free polarity (case P3) and the p[9:8] mapping (case P4). The order,
loss and deadline checks failed on earlier versions of the ingress model,
for instance with a marker wait of two rounds.

Cases for the bench
-------------------

Each case gives the model's sequence, then the case at the design's sizes.
Skews are listed for lanes 0 to 3 in words, and "start" is the word index
that the transmitter sends when the core reset is released.

I1
  Model: skews 0, 0, 2, 2, start 1, extra marker on lane 2 (its word 16,
  the last of the frame before). Lane 2's false marker waits beside lane
  3's real one until the timeout, and then lane 2's real marker waits alone
  for six more rounds. Without the fill limit lane 2 reaches 13 words, and
  with it the second wait ends at 12. An earlier model reached the same
  fill when the false marker paired with every other lane's marker and the
  real one waited after the failed idle round. Design: after core reset, a
  lane that leads by 12 words carries an extra marker one or two words
  before its own. Expect the timeout bit, and the out-of-place bit if the
  false marker aligned, realignment at the following frame, records merged
  only in order, and no tag break.
I2
  Model: skews 0, 0, 1, 2, start 0, 24 word times in which the first frame
  merges (with drift and one slow slip), lane reset on lane 0 at the next
  marker round, held. Lanes 1 to 3 hold their markers. Without the fill
  limit lane 1 reaches 13 words within the wait, and with it the wait ends
  at 12. Design: lane 0 reset, or its marker lost, in the last round of a
  frame while the smallest fill is near 8 words and lanes 2 and 3 lag by
  12, so that lane 1 holds 22 words. Expect the lane-reset or out-of-place
  bit, the timeout bit well before 56 cycles (at a fill of 28), no tag
  break, and realignment at the first frame whose marker lane 0 writes
  after the release.
I3
  Model: skews 0, 0, 0, 2, start 2, no fault. Only lane 3 sees the first
  frame's marker, and its wait expires. With one word discarded a round,
  an earlier version of the model did not align again within two frames.
  Design: core reset released so that only the lane lagging by 12 words
  sees the first marker. Expect the timeout bit and alignment at the next
  frame.
I4
  Model: skews 0, 0, 1, 2, start 0, lane reset on lane 0 after six word
  times and held. With one word discarded a round, the other lanes never
  drain and overflow 23 word times later. Design: a lane reset held for
  several frames in mid-traffic. Expect the other lanes to drain between
  their waits, and realignment at the first frame after the release.
P1
  Patterns 0100000001, 0000000000, 0100000001 (p[9:0]) in three
  consecutive records. Design: runs of one bit with alternating polarity
  give every record the pattern of the record two before it, so the
  two-cycle forward is used in every cycle.
P2
  Two consecutive records of one polarity and one pattern, and a record
  three later with the same pattern. Expect each update to see the one
  before it.
P3
  Patterns 0100000011, 0000000000, 0000000000, 0100000001 in four
  consecutive records. Records n and n+3 share bank and word in different
  halves, and n+1 and n+2 break the alternation. Expect the update of n+3 to
  start from its own half, which n did not change, and every entry to match
  the reference model.
P4
  Patterns 1100000001 and 1100000000 three records apart, which share a
  word under a p[9:8] bank mapping. Expect both entries to match the
  reference model.

For the specification
---------------------

* Give the loss for a fault during a search: an extra marker within a wait
  of a frame's markers costs that frame too, after the first records of the
  lanes ahead of it have merged.
* Qualify "no read meets a write to the same word" (specification,
  Forwarding) by the alternation of polarity, and say that otherwise the
  design relies on the macro returning the old word.
