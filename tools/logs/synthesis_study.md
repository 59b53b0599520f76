<!-- Record of the synthesis study runs of release 1.2's work: why the changed RTL's synthesis differs in every unit. -->
# Synthesis study: why the changed RTL's synthesis differs in every unit

## Result

The cause is the hierarchy mode of `tools/synth.tcl`. It keeps the units with
`set_keep_hierarchy -in_place`, and gatesyn builds all in-place units together,
as one design. What it makes of each unit then depends on the logic of the
whole design. Any change in the logic, anywhere, gives every in-place unit other
cells. That includes one constant in the limit unit, or one in a lane unit that
runs on another clock. Changes that leave the logic the same give the same
netlist, byte for byte. These are comments, blank lines, whitespace, renamed or
unused signals, dead logic, an equivalent rewrite of a compare, file order,
keep-list order, source path and thread count. Timing is not the cause. The
in-place units changed just as much with no constraints at all and with the
core clock relaxed to 4 ns.

The trackers (`jst_pj`) are the exception. gatesyn builds a large repeated
module once, on its own, even under `-in_place`. So the trackers change only
when the times at their ports change. The holdoff change moves those times
through the limit unit, which reads `pred_e4` and drives `rpj_e5`/`upd_e5`.
A change in a lane unit does not move them, and neither does a change in the
design's overall worst slack.

**Does one unit's synthesis depend on the others?** With the present script,
yes:
* Every in-place unit (cfg_regs, ddj, ingress, lin, limit, ring_stop, the four
  lane_rx) depends on the logic of the whole design.
* The trackers depend on the border times set by their neighbours.

An unchanged unit comes out identical only in these cases:
* the design's logic is unchanged as a whole (text-only changes);
* for the trackers, the times at their ports are unchanged (or frozen with
  `-borders`, or the clock is loose enough that they don't matter).

With `set_keep_hierarchy -ports`, each unit is built on its own. A unit then
depends on the others only through the times at its ports, and
`synthesize -borders FILE` freezes those to a release's values. With both
settings, the holdoff change left every unit except `cfg_regs` and `limit`
byte-identical. Adding `-content_names` also makes the cell and net names of
the unchanged units identical in the flat netlist.

## Setup (what was run)

* Work folder: `the study's folder`. `proj/` holds copies of `rtl/`, `tb/`,
  `design.json`, `constraints/` and `tools/synth.tcl` from the project (HEAD
  44a2595).
* The changed copy was made as in `$(ECO_DESIGN)`:
  `cp -r rtl tb design.json proj/build/eco/holdoff/src/` and
  `patch -p1 -d proj/build/eco/holdoff/src < eco/holdoff/holdoff.patch`.
  The patched sources are named by the same relative paths as in make
  (`build/eco/holdoff/src/rtl/...`).
* Libraries: `libs.txt`, the 18 files of `SYNTH_LIBS`. The list was checked against
  make with
  `make --eval 'print-libs: ; @echo $(SYNTH_LIBS)' print-libs`, and the lists
  are identical.
* Each run (`run.sh NAME SRCPREFIX SCRIPT`, or `run_files.sh` for another file
  order) executes, in `proj/`:

      gatesyn tools/<script>.tcl the study's folder/runs/<NAME> jst constraints/func.sdc "<the 18 libraries>" <the 17 files of design.json, with the prefix>

  This is the command of `$(SYNTH_NETLIST)` and `$(ECO_SYNTH)`. Every run used
  4 threads (`set_thread_count 4` in the script), except the 1- and 2-thread
  runs. Each run took 8 to 17 s wall, 13 to 18 s CPU and about 550 MB.
* The command of each run is in `runs/<NAME>/command.txt`, its log in
  `synth.log`, and the flat netlist's MD5 in `netlist.md5`.
* Study scripts are in `proj/tools/`. Each is `synth.tcl` with one change:
  * `study.tcl` adds `write_netlist $out_dir/${top}_hier.v` (hierarchical)
    after the flat netlist. It does not change the flat netlist (same MD5 as
    `synth.tcl`).
  * The others change one line of `study.tcl` each: thread count, `-seed 1`,
    `-effort medium`, no `read_sdc`, `-content_names`, `-ports`, `-borders`,
    `-like`, or keep-list order.
* Comparison: `netcmp.py A B [--hier] [--strip none|vt|size]`.
  * Units are the instance prefixes of the kept modules (`cfg_regs.`,
    `trackers[3].pj.`, ...), as in `cells_by_unit.txt`.
  * `cells_*`: cells of the unit. `type_diff`: the sum over cell types of the
    difference in count.
  * `struct_eq`: cells whose structural hash also occurs in the other netlist.
    The hash covers the cell type, its pins, and recursively the cones of its
    inputs down to registers (by their kept names), macros, ports and
    constants. It does not depend on made-up names: `-content_names` renames
    most made-up names (76% to 87% of a unit's cells) and still compares
    IDENTICAL in every unit.
  * `name_eq`: instance names present in both netlists with the same type.
  * `--hier` compares each unit's module of the hierarchical netlist on its own,
    with its input ports as leaves, so a change upstream in another unit does
    not show. `--strip size` ignores Vt and drive strength, which compares
    logic only.
  * In `--hier` tables, ddj and lin include their macros (4 and 2).

The base synthesis of the study (`runs/base_a/jst.v`, MD5 15a30bc9...) is
byte-identical to `build/synth/jst.v`, which the study only read.

## Figures

### 1. Repeatability of the base RTL (release 1.0)

| run | script / change | flat netlist MD5 | cells |
|---|---|---|---|
| base_a, base_b, base_h | synth.tcl / study.tcl, 4 threads | 15a30bc9 | 29,851 |
| base_t1 | 1 thread | 15a30bc9 | 29,851 |
| base_t2 | 2 threads | 15a30bc9 | 29,851 |
| base_otherpath | sources in another folder (`var/copy/rtl`) | 15a30bc9 | 29,851 |
| base_revorder | files in reverse order (package first) | 15a30bc9 | 29,851 |
| base_keeporder | keep list in reverse order | 15a30bc9 | 29,851 |
| eco_a, eco_h, eco_t1, eco_revorder | patched RTL, 4 and 1 threads, reverse order | 63bf07cc | 30,087 |

Synthesis is repeatable run to run, at any thread count, from any folder and in
any file order. gatesyn's own help says the same about threads. The two
synthesis netlists differ because the RTL differs, and for no other reason.

### 2. Release 1.0 against the patched RTL, same script (base_h vs eco_h, `--hier`)

| unit | cells 1.0 | cells 1.1 | type_diff | struct_eq exact | struct_eq logic only (`--strip size`) |
|---|---|---|---|---|---|
| cfg_regs | 1169 | 1234 | 271 | 241 | 440 |
| ddj | 1088 | 1083 | 333 | 270 | 387 |
| ingress | 2660 | 2656 | 720 | 428 | 723 |
| lanes[0].lane_rx | 193 | 195 | 44 | 128 | 143 |
| lanes[1].lane_rx | 193 | 197 | 30 | 124 | 142 |
| lanes[2].lane_rx | 193 | 197 | 30 | 133 | 146 |
| lanes[3].lane_rx | 193 | 197 | 32 | 123 | 144 |
| limit | 1717 | 1802 | 379 | 483 | 575 |
| lin | 1510 | 1546 | 422 | 189 | 345 |
| ring_stop | 276 | 276 | 34 | 88 | 109 |
| trackers[i].pj (each) | 4115 | 4124 | 397 | 319 | 582 |

Every unit differs. The difference is in structure, not only in names: even
with Vt and size ignored, only 14% to 48% of a unit's cells keep their cone.
The 1.0 figures match the record (ingress 2,660, trackers 4,115 against
4,124). The record's 1.1 ingress figure of 2,760 did not reproduce: the study gets
2,656. Also, `runs/eco-1.rst` gives release 1.0 as 29,841 cells synthesized,
where `make synth` gives 29,851. The ingress figure was a typing slip, and the record now gives 2,656.
The two cell counts are both right: 29,851 counts the netlist's instances with the ten macros, as
synthesis prints it, and 29,841 its standard cells, as sign-off's `synth_cells` does. The record now
names the second as standard cells. The cell counts in this log are instances.

Within one run, the four `lane_rx` instances have the same RTL and the same
constraints, yet come out as four variants (`jst_lane_rx`, `$1`, `$2`, `$3`).
Only 124 to 129 of their 193 cells match one another in structure. So an
in-place unit's build depends on where its gates fall in the joint build, not
only on its own logic.

### 3. One change at a time (script `study.tcl` = synth.tcl, all in place)

| variant (proj/var/NAME) | change | netlist vs base |
|---|---|---|
| c_eol | comment at the end of a line in jst_limit.sv | byte-identical |
| c_line | comment line inserted in jst_limit.sv (shifts line numbers) | byte-identical |
| c_line_top | comment line at the top of jst.sv | byte-identical |
| c_ws | whitespace in jst_limit.sv | byte-identical |
| ren_comb | `residual` renamed `residual_sum` in jst_limit.sv | byte-identical |
| unused_wire | an undriven, unread `logic spare_flag` in jst_limit.sv | byte-identical |
| limit_dead | unread combinational sum added in jst_limit.sv | byte-identical |
| limit_equiv | `residual > 8191` written `residual >= 8192` | byte-identical |
| limit_const | `residual > 8191` changed to `> 8190` (limit only, no port change) | every unit differs (30,112 cells) |
| cfg_only | patched jst_cfg_regs.sv alone (new register, output unconnected) | every unit differs (29,887 cells) |
| lane_change | lane_rx tag `+ 6'd1` changed to `+ 6'd3` (lane clocks only) | every in-place unit differs, **trackers identical** |

So the netlist follows the design's logic after elaboration and early
optimization, not its text. One logic change in any unit redraws all in-place
units, including those on other clocks.

### 4. Options and global effects (base vs limit_const, unless named)

| experiment | in-place units (cfg_regs, ddj, ingress, lanes, limit, lin, ring_stop) | trackers (jst_pj) |
|---|---|---|
| synth.tcl as is | all differ | differ |
| `-seed 1` on both | all differ | differ |
| base seed 0 vs base seed 1 (same RTL) | all differ | differ |
| `-effort medium` (one build, no best-of-two choice FLOW-047) | all differ | differ |
| no `read_sdc` (no timing) | all differ | **identical** |
| core_clk relaxed to 4,000 ps (`constraints/func_relaxed.sdc`) | all differ | **identical** |
| `-content_names` | all differ (names of 1.0 and 1.1 more alike, cells not) | differ |
| `-borders` of the base run (in place) | all differ | **identical** (FLOW-113: 1 module keeps its border times) |
| `-like` of the base run's `report_choices` | all differ | differ |
| a second `set_keep_hierarchy -ports {jst_limit jst_cfg_regs}` beside `-in_place` for the rest, in either order | netlist byte-identical to all in place: the mode does not mix | |
| **`set_keep_hierarchy -ports`** | only limit and its neighbours (cfg_regs, ddj, trackers) differ; ingress, lanes, lin, ring_stop identical | differ (neighbour of limit) |
| **`-ports` and `-borders` of the base `-ports` run** | **only limit differs** | **identical** |

Global timing:
* FLOW-042 (clock out of reach, relaxed) never came up with the project's
  constraints. It appears only in the runs without constraints.
* Release 1.0 misses core_clk by 17 ps in the estimate (FLOW-044), and the
  patched RTL meets it with 2 ps to spare.
* The global worst slack does not drive the units. In lane_change it went from
  -17 ps to +1 ps, and the trackers stayed identical.
* Under `-ports -borders`, the slack went from +0 to -5 ps, and every unchanged
  unit stayed identical.

What couples the trackers is the times at their own ports.

### 5. The holdoff patch under `-ports`, `-borders` and `-content_names`

The proposed script was tested as, `proposal/synth.tcl` (copied to
`proj/tools/proposed.tcl`):
* `base_proposed`: release 1.0 RTL, writes `borders.txt`.
* `eco_proposed`: patched RTL with `SYNTH_BORDERS=release_borders.txt`, a copy
  of base_proposed's `borders.txt`.

| unit | cells 1.0 | cells 1.1 | cells identical by name, type and nets in the flat netlist |
|---|---|---|---|
| cfg_regs | 1144 | 1196 | 546 |
| ddj | 1064 | 1064 | all |
| ingress | 2726 | 2726 | all |
| lanes[0..3].lane_rx | 192 each | 192 each | all |
| limit | 1596 | 1729 | 685 |
| lin | 1502 | 1502 | all |
| ring_stop | 276 | 276 | all |
| trackers[0..4].pj | 4120 each | 4120 each | all |
| top | 80 | 80 | all |

* The hierarchical netlist's modules `jst_ddj`, `jst_ingress`, `jst_lane_rx`,
  `jst_lin`, `jst_pj` and `jst_ring_stop` are byte-identical (run
  eco_ports_borders).
* Repeatability of the proposed script:
  * base_proposed run twice gives the same MD5 (569e29d5).
  * base_proposed with its own borders file gives the same MD5 again.
  * eco_proposed at 4 threads (twice) and at 1 thread gives the same MD5
    (448151b1).
* gatesyn's self-check says "proved" (PROOF-001) for these runs.
* Cost:
  * Release 1.0 under `-ports`: 29,766 cells and 6,258.5 um2, estimate met
    with 0 ps to spare.
  * Release 1.0 in place: 29,851 cells and 6,282.2 um2, missed by 17 ps.
  * The four lane_rx become one build (192 cells each).
* Within the two changed units, much unchanged logic is still rebuilt (546 of
  1,144 and 685 of 1,596 cells keep name, type and nets). Adding `-like` did
  not improve this (run eco_pbcn_like).

## Cause, in short

`set_keep_hierarchy -in_place` builds the kept units in one joint
synthesis. The result of that build depends on the order in which it meets the
gates of the whole design (gatesyn's help says results hang on that order and
that a change of the text draws the cells anew). So any change of logic redraws
every in-place unit. Nothing in the experiments points to timing, the SDC, a
clock relaxation, the seed, thread count, file order or cell naming. The
trackers, which are built apart, add a second and smaller coupling through the
estimated times at their ports. That the order is the internal mechanism is
inferred from the tool's documentation and from the behaviour above
(same-logic text changes are neutral, any logic change redraws, and identical
lane units differ within one run). It was not observed directly.

## What a metal-only fix should do

1. **On the frozen release 1.0/1.1 netlists (in place).** No option of the
   present mode makes unchanged in-place units repeat: not `-borders`, `-like`,
   a seed, effort, constraints or thread count. So the fix must not expect
   the changed copy's synthesis to show the unchanged units as unchanged.
   Restrict the search for changed register inputs and cones to the units
   whose RTL changed (for the holdoff ECO: `cfg_regs`, `limit` and the top's
   glue). Treat every other unit as frozen, since its RTL, and therefore its
   function, is the same. Keep the value matching that `cone_patch.py`
   already does inside those units. This is the smallest stable cone that the
   frozen netlist allows.
2. **For the next full release (a new layout).** Build with
   `set_keep_hierarchy -ports` and keep the synthesis's `report_borders`
   output beside the release. A later ECO then synthesizes the changed copy
   with `synthesize -borders <that file>` and `-content_names`. The unchanged
   units come out byte-identical, with the same cell and net names. The
   changed units alone carry the cone, found by a name diff that is limited
   to them.

### Proposed change to tools/synth.tcl (not applied; release 1.0 and 1.1 must rebuild as they are)

Also in `proposal/synth.tcl.diff`:

```diff
--- a/tools/synth.tcl
+++ b/tools/synth.tcl
@@ -20,14 +20,22 @@
 set_register_policy keep
 set_keep_registers
 
-# Units keep their borders, so that every cell carries its unit's path
-set_keep_hierarchy -in_place {jst_lane_rx jst_ingress jst_lin jst_ddj jst_pj jst_limit jst_ring_stop jst_cfg_regs}
+# Units keep their borders, so that every cell carries its unit's path.
+# Each unit is built on its own, so a change in one unit leaves the others as they were.
+set_keep_hierarchy -ports {jst_lane_rx jst_ingress jst_lin jst_ddj jst_pj jst_limit jst_ring_stop jst_cfg_regs}
 
 read_sdc -read_dir /opt/signoff $sdc
 
 # SYNTHESIS
-synthesize -effort high -stages $out_dir/stages
+# A changed copy of the design takes the border times of the release it changes,
+# so that its unchanged units come out the same
+set borders {}
+if {[info exists ::env(SYNTH_BORDERS)]} {
+    set borders [list -borders $::env(SYNTH_BORDERS)]
+}
+synthesize -effort high -content_names {*}$borders -stages $out_dir/stages
 report_results
+report_borders > $out_dir/borders.txt
 
 # NETLIST
 write_netlist -flat -paths $out_dir/$top.v
```

The ECO rule would then run with
`SYNTH_BORDERS=$(SYNTH_DIR)/borders.txt gatesyn tools/synth.tcl ...`. It has to
be the borders file of the same gatesyn version, and gatesyn does not check
that. The change alters release 1.0's netlist (29,766 against 29,851 cells), so
it belongs only to a release that is built and laid out anew.

## Not tried or not settled

* The study did not run the `-ports` netlists through layout, eqcheck, the sign-off
  RTL/register check, scan insertion or timing after layout. The only checks
  were gatesyn's own self-check (PROOF-001 proved) and the study's structural
  comparison. Whether `-ports` costs or gains timing after layout is open.
* The study did not run `cone_patch.py` on any study netlist, because it needs the
  layout netlist in build/, which the study did not touch. So the size of
  the cone that suggestion 1 gives is not measured.
* Synthesizing a changed unit alone as its own top (it would need an SDC of
  its own) was not tried. `-ports` with `-borders` gives that effect inside
  the whole design.
* `-tries`, `-effort max`, `set_build_cache` and `-over_ports` were not tried.
  gatesyn's help says the cache does not change the netlist.
* Whether the joint in-place build really works by gate order inside gatesyn
  is inferred, not observed (see "Cause, in short").
* Equivalence between the redrawn unchanged units of 1.0 and 1.1 was not
  proven with eqcheck. They come from the same RTL, and gatesyn's self-check
  proved each run against its own RTL.
* The record's figures "ingress 2,760" (1.1) and "29,841 cells synthesized"
  (1.0) did not reproduce. The study gets 2,656 and 29,851; the record now says so.

## Files

The study's run folder is not kept in the repository. Each run is the
project's synthesis command on a copy of the sources with the one change that
its row names, and the per-unit figures come from a comparison of the cells by
instance prefix, type and input cones.
