Jitter-separation trigger: specification
========================================

The jitter-separation trigger takes edge records from four PHY lanes,
merges them into one stream of one record per core cycle, linearizes the
two fine codes of each record and forms the time interval error (TIE) of
the data edge against the CDR reference edge. It removes data-dependent
jitter with a running average per 10-bit pattern, and periodic jitter
with LMS notch trackers. The residual's peak and running mean square are
tested against limits, and a breach fires a trigger strobe with a 32-bit
event record on the east edge. A daisy-chained register ring configures
it.

The block is one flat level, ``jst`` (top module ``jst``), in ASAP7 at
1.0 GHz at SS 0.63 V 100 C. Everything seen at the ports and the ring
registers, and the arithmetic of every stage, is in the interface note
("Interface of the jitter-separation trigger"). This document gives the structure behind it. The
linearization follows "Methods of precise determining the transfer
function of picosecond time-to-digital converters", sections 3 and 4
(number summation and code-density calibration) and section 5 (new code
combinations as a decalibration indicator).

Units
-----

============ ============== ===================================================== ====================
unit         clock          contents                                              macros
============ ============== ===================================================== ====================
lane_rx (x4) lane_clkN      input register, write pointer (binary and Gray),      1 x fakeregfile_32x46
                            tag counter, read-pointer synchronizer
ingress      core_clk       write-pointer synchronizers, read pointers (Gray),
                            alignment, drop and repeat, checks, round-robin
                            merge, merged record register, merge timestamp
lin          core_clk       two table ports, histogram read-modify-write,          2 x fakeram7_256x32
                            rebuild, decalibration counters, TIE
ddj          core_clk       pattern history, bank ports, forward select,          4 x fakeregfile_128x64
                            three-operand update, bank clear
pj (x N)     core_clk       phase accumulator, quarter-wave sine table,
                            two-stage products, weights, update queue
limit        core_clk       residual subtract, peak test, squarer, mean square,
                            trigger, event record, timestamp delay
cfg_ring     ring_clk and   40-bit chain and frame decode (ring side),
             core_clk       configuration and status registers, handshakes
                            (core side)
============ ============== ===================================================== ====================

SRAMs, clock gates and synchronizers sit behind wrappers
(``jst_ram_lane``, ``jst_ram_table``, ``jst_ram_bank``, ``jst_clock_gate``,
``jst_sync``, ``jst_reset_sync``). The RTL instantiates the macros by
their kit names inside the wrappers. Their simulation models are the
project's own, with the Liberty pin names and plain overwrite writes,
because the kit's fakeram7_256x32 model ORs each write into the old word
and its fakeregfile models have other ports. In a model, a read and a
write of the same word at one edge return the old word.

Pipeline
--------

Records never stall. E0 is the edge that loads the merged record
register, and the trigger pin follows exactly 10 edges later. The work in
the cycle that ends at each edge:

====== =====================================================================================
edge   work
====== =====================================================================================
E0     merged record register and merge timestamp
E1     table addresses from the fine codes into both table macros; pattern history
       updated; tracker phases advanced by fcw × run
E2     table read data registered; bank read address into the macro; sine and cosine
       registered; the record pops the tracker update queue into the weights
E3     TIE registered, empty flags counted; bank read data registered; forward compares
       registered; first product stage
E4     forward select, three-operand update, r_ddj and settled registered; second
       product stage and predictions registered
E5     r_pj = r_ddj - sum of predictions; the update register is written to its bank
E6     peak test on abs(r_pj); r_pj × sine and r_pj × cosine
E7     squarer (the low two bits of r_pj^2 are 0 and r_pj[0], so only the upper bits are
       registered); weight updates shifted and saturated, pushed on the queue
E8     mean-square update
E9     mean-square test, trigger decision, event record
E10    trig_valid and trig_event output registers
====== =====================================================================================

Forwarding
  The update of record n is registered at E4 and written at E5, so the
  reads of records n+1, n+2 and n+3 were latched at or before that write.
  The pattern of each record is compared with the patterns one, two and
  three cycles ahead of it one cycle early (at E3), and the compares are
  registered. The update cycle then holds a 4:1 select (pending results of
  the records one, two and three cycles ahead, or the macro word) ahead of
  a carry-save stage and a 20-bit adder. The step s follows from the
  forwarded count. Because bubbles come in whole rounds of four cycles,
  records within three cycles of each other are consecutive records, and
  consecutive records alternate p[0]. So records one or three cycles apart
  are in different banks, and no read meets a write to the same word.
  This cycle is about 0.75 ns in LVT at SS, so the path is built in LVT.

Delayed LMS
  Each tracker keeps a queue of weight updates, which starts with six
  zero entries after core reset and after an alignment pulse. A processed
  record pushes its update at E7 and pops the oldest update into the
  weights when it passes E2. Record m therefore sees exactly the updates
  of records up to m - 6, whatever bubbles fall between them, which makes
  D = 6 a property of the record order. With no bubbles this is the
  ordinary delayed LMS, with the weights written at E8 of the record six
  earlier.

Memories
--------

================== ===== ============================== ============ ==========================================
macro              count use                            clocks       mapping
================== ===== ============================== ============ ==========================================
fakeregfile_32x46  4     lane elastic buffer            wclk lane,   32 words of 40 bits and a 6-bit tag;
                                                        rclk core    6-bit Gray pointers
fakeram7_256x32    2     bin centers (data, reference)  core_clk     bin b in word b[8:1], half b[0]
fakeregfile_128x64 4     pattern banks                  core_clk     bank {p[0], p[9]}, word p[8:2], half p[1]
================== ===== ============================== ============ ==========================================

A table entry is a 15-bit center with the empty flag in bit 15; during a
calibration it holds the 16-bit count. A bank half holds ``avg`` in bits
[19:0] and ``cnt`` in bits [31:20], and a write sets one half through the
write mask.

Lane buffer fill
  A lane that holds its marker at the head is not read, so its read
  pointer stands still and its fill only grows. The reader therefore ends
  the marker wait and the settling at a fill of 28 words as seen in the
  core domain, as it does at a timeout. We set the limit from these
  bounds:

  * A word is refused only when the writer sees 32 words in the macro.
    While the marker waits, the writer's view of the read pointer is
    exact, and the reader's two head registers hold the marker and the
    next word outside the macro.
  * The fill seen in the core lags the writer by less than one lane period
    (a crossing of at most 0.8 ns and two core cycles, against 3.9992 ns),
    so the lane holds at most one word more than is seen.
  * When the limit ends a wait, the markers are taken in that cycle and
    the lane then drains at two words in three core cycles. The writer
    sees the read pointer move up to three lane periods later, so up to
    three more words arrive first. The writer then sees at most
    28 + 1 + 3 - 2 = 30 words in the macro.
  * When the settling ends below the limit, the fill seen is at most 27.
    The marker round takes the lane's marker within four cycles, in which
    one more word can arrive, so the lane holds at most 29 words. The
    reader then takes one word a round, the head registers hold two and
    the writer's view of the read pointer lags by up to three, so the
    writer sees at most 29 - 2 + 3 = 30 words in the macro.
  * A good alignment must stay below the limit. Its highest fill comes
    when an error hits the last words of a frame while the smallest fill
    is at the top of its window. The leading lane then holds
    8 + 1 + 1 + 12 = 22 words (window, drift, synchronizer and skew). The
    next markers are already waiting with every fill at 4 or more, so the
    search cycle that sees the fourth of them takes lane 0's marker and
    the fill rises no further. When some fill is below 4, the settling
    ends once every fill is at least 6, from a smallest fill of at most 3,
    so the leading lane then holds at most 6 + 1 + 12 = 19. A marker that
    reaches an empty buffer settles four rounds from a fill of at most 2,
    so the leading lane then holds at most 2 + 4 + 1 + 12 = 19.
  * The bound holds for repeated errors, also one in every frame. The
    merge would take lane 0's next marker in the cycle after the last word
    of lane 3. After an error in that word, that cycle is the search cycle
    that sees all four markers, and it takes lane 0's marker. After an error
    in an earlier word the search discards the other lanes' words up to
    their markers at one a cycle, faster than the merge takes them. So a
    realignment behind markers that were already waiting leaves every
    fill no higher than the merge would have left it, and the drift
    correction (one word a frame against 0.82) keeps the smallest fill in
    its window however often such errors come.

  Any limit from 23 to 30 meets these bounds. The limit is 28, which
  leaves six words above a good alignment and two below an overflow. With the 14-word timeout alone, a fault at a marker round let
  the waiting lanes reach 22 + 14 = 36 words.

Histogram spacing
  A table read is issued in one cycle and the incremented word written
  back in the next. Counting every other edge record leaves the write
  cycle free, and a record that arrives during it is not counted. The
  count N is 2^k with k from 8 to 15, so no 16-bit count overflows (at
  k = 16 one bin holding every sample would wrap to 0).

Centers
  A center is (cumulative count + count/2) << (15 - k), at most 2^15, so
  it is formed in 16 bits and clamped at 32,767. Without the clamp the
  bins above the active range, whose cumulative count is N, would wrap to
  0 and move a later TIE by a full coarse period.

Pattern average fraction
  The average has f = 8 fraction bits and s is at most f, so an entry
  keeps moving until it is within one TIE LSB of its input. Without them,
  an entry with a saturated count and s = 12 would never move again.

Mean-square fraction
  The mean square has 12 fraction bits, at least the largest k_rms. With
  none, k_rms = 10 and a steady residual of 30 LSB would add
  900 >> 10 = 0 each record, and the RMS test would never fail.

Settling
  A record whose pattern entry has fewer than min_count earlier updates
  is not settled: it updates the entry but is left out of the peak test,
  the mean square and the weights. Without this, the first edge of each
  pattern after a clear, with no average removed, would trigger.

Interfaces between units
------------------------

All core-domain units take ``clk`` (core_clk) and ``rst`` (the
synchronized core reset, active high and synchronous).

=================== ========= ======== ================================================================
signal              from      to       meaning
=================== ========= ======== ================================================================
rec_valid           ingress   all      an edge record is in the merged record register (E0)
rec_run, rec_pol,   ingress   all      its fields
rec_coarse,
rec_fine_ref,
rec_fine_data
rec_stamp[15:0]     ingress   limit    merge timestamp
rec_marker          ingress   lin      an aligned marker round was taken in this cycle
rec_align           ingress   ddj, pj  alignment pulse (with the marker round that aligns)
proc_e1             lin       ddj, pj  the record at E1 is processed
tie_e3[11:0]        lin       ddj      TIE at E3
bank_clear          lin       ddj      clear the pattern banks (end of calibration)
bank_busy           ddj       lin      a bank clear is running
rddj_e4[12:0]       ddj       limit    r_ddj at E4, with proc_e4 and settled_e4
pred_e4[t][12:0]    pj        limit    predictions at E4
rpj_e5[13:0]        limit     pj       r_pj at E5, with upd_e5 (processed and settled)
trig_valid,         limit     ports    output registers
trig_event
=================== ========= ======== ================================================================

The configuration fields go from cfg_ring to the units as plain core-domain
signals named ``cfg_`` and the field name (``cfg_fcw`` is an array), and
``cal_start`` and ``error_clear`` as one-cycle pulses. The status fields
come back the same way.

Clocks, resets and crossings
----------------------------

============== ============= ======== =================== ==============================================
clock          func          shift    sinks               tree
============== ============= ======== =================== ==============================================
core_clk       1.0 ns        10 ns    about 9,000 flops,  trunk from the north-edge pin, insertion at most
                                      14 macro pins       350 ps, skew at most 80 ps
lane_clk0..3   3.9992 ns     10 ns    about 150 flops and local to its lane's zone, insertion at most
                                      one wclk each       350 ps, skew at most 80 ps
ring_clk       10 ns         10 ns    about 600 flops     local to the ring zone
============== ============= ======== =================== ==============================================

The lane period is 4 ns less 200 ppm, the fastest that the PHY may
deliver. Setup uncertainty is 3% of each period and hold uncertainty
10 ps.

The clocks are asynchronous to each other, but the constraints declare
no clock groups, because a group is a full false path and would drop the
bound on the crossings. Every ordered pair of clocks gets
``set_max_delay -ignore_clock_latency`` of 0.8 ns with
``set_false_path -hold``, and so do the reset inputs.

Crossings:

* eight Gray buses, a write pointer (lane to core) and a read pointer
  (core to lane) for each lane. The launch flop drives the bus directly,
  and the first synchronizer stage sits beside the launch flops. Each bus
  must reach its first stage within 800 ps, with at most 150 ps of spread
  across its bits;
* buffer words, read in the core domain only when the synchronized write
  pointer shows them written (qualified by the Gray pointer);
* the load and snapshot handshakes (request and acknowledge through
  synchronizers, command and response held stable while qualified);
* each reset input into its own domain, and core reset into each lane
  domain and the ring domain.

Scan
----

Every functional flop is a scan flop. There are 16 chains: one per lane
domain, one for the ring domain, and eleven for the core flops, at most
1,000 each, so no chain mixes clocks and none ends on a synchronizer's
first stage. The scan ports stand in the RTL with outputs tied low. Flops
are swapped for scan flops after the floorplan and stitched by location
after global placement. Clock gates are ICG cells with SE on scan_en.
Shift mode runs every clock at 100 MHz with scan_en high.

Size
----

The requirements estimated about 50,000 placed cells, with the tracker
count as the main lever. The first synthesis gave 25,491 cells with four
trackers, each tracker about 4,100 cells, so ``NUM_TRACKERS`` is 5, the
accepted maximum, and the planned size is corrected to about 30,000
synthesized cells. We count three figures of a synthesized netlist: its
instances, the ten macros included (29,851 for layout L10, the count that
synthesis prints), its standard cells (29,841, sign-off's ``synth_cells``)
and its logic cells, the standard cells without buffers and ties (29,816,
the figure that the ``cells`` limit holds). Repair, the
clock trees and hold buffers add about 13% at placement (33,807 placed
cells in L10).

The estimate of 50,000 was not reached because the trackers and the flop
count came out at about half their planned size. The design holds about
4,100 flops against the 9,000 of the early estimate, since the pattern
averages and the histograms live in the macros.
No logic is added to reach a size. The locked ``cells`` ceiling of
60,000 is twice the corrected size, and guards against a runaway
synthesis.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a fault found
after the base layers are made can be mended by a change of the metal and
via layers alone. Release 1.2 adds them as an ECO on the routed layout of
release 1.1, in the free sites, and changes no cell, net or wire of 1.1.
The plan below is held in ``eco/spares/plan.toml``; ``eco/spares/plan.py``
places the clusters from it, and the spare check (the project checks note,
section Spare cells) holds the final layout to it.

Mix
~~~

The fixes that this block is likely to need are small changes to control
logic: an enable added or dropped, a polarity turned, a register bit or a
counter bit added, a select between two values. The holdoff change of
release 1.1, the one change made so far, touched only the limit unit and
the configuration registers, and its 290 gates were AND-OR selects
(AO21, AO32, AO221, AO222, AO331, AO332 and one AOI22: 161), inverters (48),
OR-AND-inverts (OAI21, OAI22: 34), wide ANDs and ORs (45) and 2-input
NANDs and NORs (2), with 33 scan flops (the ECO record of release 1.1).
A wide select can be built from 2-input selects, and any function from
NANDs, NORs and inverters, so one cluster holds:

=========== ===== =========================================================
cell        count use in a fix
=========== ===== =========================================================
SDFHx1      1     register or counter bit; the design's scan flop
XOR2x1      1     counter bit, compare, polarity under control
XNOR2x1     1     compare, polarity under control
AO22x1      1     2:1 select (with an inverter for the select), hold select
AO21x1      1     AND-OR: an enable, a select with a hold
OA21x2      1     OR-AND: the enable of a set or a clear
NAND2x1     2     enable, gating, a carry
NOR2x1      1     enable, clear
INVx2       2     polarity, the complement of a select
BUFx4       1     drive for a long wire of a fix
TIELOx1     1     ties every input of the cluster low
TIEHIx1     1     unconnected: the high level that a fix may need
=========== ===== =========================================================

All are LVT, the flavour of the fill, taps, tie cells and hold buffers.
Most of the logic is RVT, which synthesis chose for area; a spare must
drive the extra wire of a fix, and at SS an LVT gate is the faster one. A
metal-only change can't change a flavour later. The gates have the
smallest drive that the layout flow may use (its dont-use list bars the
drives under x1), with x2 for the inverters and x4 for the buffer, which
drive the longest wires.

Count
~~~~~

A cluster is 12 spares and 2 tie cells, 5.9 um of row. The count follows
from the number of clusters that the reach below asks for: 54 clusters,
648 spares, 1.92% of the 33,815 logic cells of release 1.1, within the 1%
to 2% that is usual, and 108 tie cells (the plan report of run SP1, in
the ECO record of release 1.2).

Reach
~~~~~

A fix taps a net, runs a wire to a spare and a wire from the spare back to
the load. With a cluster within R of the load, both wires are about R long.
At SS the driver of the tapped net pays the first wire's capacitance and
the spare pays the second's, and both wires add their own RC delay:

    added delay = c (k_driver + k_spare) R + r c R^2

with r and c the signal wire's resistance and capacitance per micron
(0.0323 kohm/um and 0.173 fF/um, the flow's estimate), k_driver the
delay per fF of the most common logic cell of the layout (SDFHx1, RVT,
6.02 ps/fF at SS) and k_spare that of the weakest spare gate (AO22x1,
4.51 ps/fF). The wires of a fix may add 30 ps at SS: with the spare's own
delay (17 to 40 ps at SS), a one-gate fix then costs 50 to 70 ps on a
core_clk path of 1,000 ps. That gives R = 15.5 um (rounded down to half a
micron). In the control units (limit, configuration registers, ingress,
ring stop), where fixes are likeliest, the wires may add 20 ps, which
gives 10.5 um. Distances are Manhattan, from cell centre to the centre of
a cluster's flop, and every logic cell lies within its reach of a cluster,
except in the macro channels below.

Placement
~~~~~~~~~

Clusters go only into free sites (the rows' fill), legal on the rows and
powered by their rails, at least 4 um from every macro (the rows' cut and
the placer's soft halo, 2 um each) and never in a channel between two
macros that face each other at most 12 um apart (the three logic channels
of the north row and the gaps between back-to-back macros). The logic in
those channels, 2,893 cells, mostly ddj logic between the pattern banks,
is reached through the channel's mouth: its reach is R plus the depth of
the deepest channel (42 um), 57.5 um. The farthest of those cells lies
45.9 um from a cluster (run SP1), and a fix there pays about 95 ps of wire
at SS by the formula above, three times the budget. Each lane zone holds one cluster, for a fix on a lane
clock. The clusters are chosen greedily, the next one where it brings the
most cells within their reach, among places where a flop fits. Release
1.1's wires stay where they are, so a spare goes only where no M1 wire
passes, a cell with shapes on M2 (the flop, XOR2 and XNOR2) only where no
M2 wire passes over it, and any other gate only where at most two of the
row's M2 tracks carry wires over it.

Tie-off
~~~~~~~

Every input of every spare, the flop's clock, scan enable, scan input and
data included, is tied low through the tie-low cell of its cluster, one tie
net a cluster. No spare output is connected. A metal-only fix takes a pin
off its tie net and wires it to the nets of the fix. The spare flops stay
out of the scan chains: a flop whose clock is tied low can't shift, and
stitching it in would change release 1.1's netlist. The cost is that a
flop that a fix takes into use is not scan-tested unless the fix also
wires it into a chain (its SI from a chain neighbour, its SE from
scan_en, which metal alone can do), and the spares add nothing to the
chains' length. The spares and tie cells add 0.97 uW of leakage at TT
(17.9 nW a cluster, from the LVT Liberty of the typical corner).

Speed grade at 1.1 GHz
----------------------

Release 2.0 is a 1.1 GHz grade of the block, level ``jst_fast``: a new
synthesis and layout of release 1.3's function, cycle for cycle, in
release 1.0's outline and pins. Every other target of the requirements
is kept, except the lane skew in ns (below).

============== ============= =================== ========
clock          func          setup uncertainty   shift
============== ============= =================== ========
core_clk       0.909 ns      28 ps               10 ns
lane_clk0..3   3.6352 ns     110 ps              10 ns
ring_clk       10 ns         300 ps              10 ns
============== ============= =================== ========

The lane period is four core periods less 200 ppm, rounded down to 0.1 ps
as 3.9992 ns is at 1.0 GHz. Hold uncertainty stays 10 ps, and the
crossings and reset inputs keep their 0.8 ns bound. It still lies below
one core period, and the lane buffer fill bound of section Memories
holds, because the fill seen in the core lags the writer by at most
0.8 + 2 × 0.909 = 2.62 ns, less than one lane period. The windows and
reset lengths at the grade are in the interface notes, section Speed
grade at 1.1 GHz.

Lane skew
  The buffers and the ingress are unchanged, so the grade absorbs
  12 words of lane-to-lane skew, as at 1.0 GHz. At 275 MHz that is
  12 × 3.6352 = 43.6 ns, and 43.6 ns is the grade's skew budget for the
  PHY. The requirements' 48 ns would be 13.2 words, 14 whole words at the
  worst phase. The leading lane would then hold 8 + 1 + 1 + 14 = 24 words
  when the last marker arrives, and the four settling rounds would raise
  it to 28, the fill wait limit (section Memories, Lane buffer fill), so
  the reader would discard the markers and never align. The limit and
  the rest of the function are locked with release 1.3's, so the grade
  cannot absorb 48 ns. The grade misses the requirements' 48 ns of lane
  skew for this reason. Release 2.2's grade takes markers that were
  already waiting without settling, which would leave that case at
  24 words, below the limit, but 14 words of skew have not been run, so
  its skew budget for the PHY also stays 43.6 ns.

Status
------

The RTL is frozen from commit dabbada, which ended the marker wait at a
fill of 28 words. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Release 1.1 adds the trigger holdoff (the interface notes, section
Trigger holdoff) as an ECO on the routed layout of release 1.0. The
frozen RTL stays as it is, so that make rebuilds release 1.0, and the
change is the RTL patch ``eco/holdoff/holdoff_rtl.patch``, which adds 33
flops and about 290 gates to the limit unit and the configuration
registers. The bench patch ``eco/holdoff/holdoff_bench.patch`` changes
``tb/`` alone and is applied after it.

Release 1.2 adds the spare cells of section Spare cells as an ECO on the
routed layout of release 1.1, with the same logic.

Release 1.3 adds the single-shot trigger (the interface notes, section
Single-shot trigger) in the metal and via layers of release 1.2's routed
layout. Its RTL change is the patch ``eco/single/single_rtl.patch`` on
release 1.1's patched RTL, and its model and bench change the patch
``eco/single/single_bench.patch`` on release 1.1's patched bench: two flops
(``cfg_single`` in the configuration registers, ``armed`` in the limit
unit) and a few gates. The layout does not take the synthesis of the
patched RTL, which draws every unit anew. ``eco/single/fix.toml`` writes
the change as 13 spare cells on nets of release 1.2, and the
equivalence check proves the mapped netlist against that synthesis.

Release 2.1 mends the realignment after an error in the last words of a
frame, and release 2.2 mends it for any number of such errors (the
interface notes, section Merge, and section Memories, Lane buffer fill,
above). The RTL change of release 2.2 is the patch
``eco/realign/realign_rtl.patch`` on release 1.3's patched RTL: the search
cycle that sees four markers already waiting, with every fill inside the
window, takes lane 0's marker, and otherwise the settling ends with the
first round in which every fill is at least 6 words. Its bench change
``eco/realign/realign_bench.patch`` on release 1.3's patched bench adds to
the ``skew_fast`` run a late-error phase and four phases of 150 frames
each with the last record of lane 3 damaged in every frame or in every
fourth frame, and to the ``resets_alone`` run six core resets alone,
released 4 to 24 words before the leading lane's next marker, after each
of which the ingress must align at that frame with no error bit set. Synthesis of the patched RTL draws every unit anew, so
release 2.2 is synthesized once and laid out anew twice in release 1.0's
outline and pins: at 1.0 GHz (level ``jst_realign``) and in the 1.1 GHz
grade (level ``jst_fast_realign``). Release 2.1's patches are those of
commit bcf1d8d.
