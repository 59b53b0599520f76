Ingress buffer overflow at a marker fault
=========================================

The ingress model found that a lane buffer can overflow while the reader
waits for markers. A lane that holds its marker at the head is not read,
and the wait was bounded only by the 56-cycle timeout. When a lane reset or
a lost marker hits a marker round, the other lanes already hold their
markers with merge fills of up to 22 words, and 14 more words arrive before
the timeout. An extra marker during a search does the same in two waits.
The interface note promised that no buffer could overflow.

Failing case
------------

The model with its wait lengthened so that, as in the design, a wait to its
timeout passes the buffer (see "Protocol models", Buffer size), and without
the fill limit:

.. code-block:: text

   a word arrived at a full elastic buffer
   Startstate "core reset released", first: 0, d0: 0, d1: 0, d2: 1, d3: 2 fired.
   ...
   Rule "lane reset", i: 0 fired.

We then ran the lanes, their buffers and the reader on their own in a
standalone simulation, which is not kept in the repository. Lanes 2 and 3
lag lanes 0 and 1 by 12 words, every lane runs 200 ppm fast, and 14 frames
pass before the fault, so that the idle drop works at the top of its
window. A lane reset on lane 2 in the last round of a frame let lane 0 reach
a fill of 34 words as the reader sees it, and the writer refused 6 words.
A lost marker on lane 0 gave 34 words and 4 refused words.

Fix
---

The reader now ends the marker wait, and the four settling rounds after
it, when a lane that holds its marker has a fill of 28 words or more. It
does exactly what a timeout does: the waiting markers are discarded, the
timeout bit is set and the search goes on. The limit also wins in the
cycle in which the fourth marker arrives. "Jitter-separation trigger:
specification", Memories, derives it. A lane with a waiting marker can
hold 34 words (the macro and the reader's two head registers), and the
limit leaves room for one word that the reader has not yet seen and for the
writer's late view of the read pointer. It stays above the 26 words of a
good realignment right after an error at a frame's last word.

We applied the limit to the settling as well as to the wait. With the wait
alone, repeated errors at the last word of a frame raise the fill by four
words at each realignment, and a realignment from a fill of 27 ends above
the buffer once the reader moves the read pointer again. The cost is one
more lost frame in that repeated-fault case.

The interface note now also gives the discard rate of the search (two
words per lane in three core cycles, the most that the reader's read-ahead
allows) and says that the forward select of the pattern average takes the
nearest record first. The model discards at the same rate. It had assumed
one word a cycle.

Results
-------

Fill as the reader sees it, largest over the run, and words refused by the
writers, in the standalone simulation:

=============================================== ============ ============
case                                            before       after
=============================================== ============ ============
no fault, merging                               22, none     22, none
lane 2 reset in the last round of a frame       34, 6        28, none
lane 0 loses its marker                         34, 4        28, none
reserved word at a frame's last word, once      25, none     25, none
the same in six frames running                  34, 4        28, none
=============================================== ============ ============

After the fix the single reserved word still realigns at the next marker,
with a settling fill of 25 against the limit of 28. In the six-frame case
the limit ended two settlings, so one more frame was lost than before.

The models, with Rumur 2025.02.02 and four threads:

.. code-block:: text

   ingress_markers: 40358888 states, 56699722 rules fired in 232s.
   ingress_resets: 30220470 states, 60499236 rules fired in 176s.
   pattern_bank: 2255272 states, 17994024 rules fired in 26s.

Without the limit both ingress runs overflow a 13-word buffer. With a buffer
equal to the limit the marker run overflows, and with a limit of 11 it loses
a frame after a good realignment. The bench, which now carries the
model's cases (a lost marker on the latest lane with the other lanes at the
top of their window in ``skew_fast``, and a lane reset at a marker round),
passes with the limit:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        20 of 20 items passed, 157 s

Open
----

* We did not run the bench on the ingress without the limit, so its
  failure there was not seen here.
* The standalone simulation checked only fills and refused words, not the
  merged records.
* The writer's late view of the read pointer (up to three lane periods) is
  argued by hand and is not in the model.
* The ingress model runs take most of their five minutes.
* The limit compare adds a 6-bit compare and an OR of four lanes ahead of
  the read pops. Synthesis and timing have not been rerun.
