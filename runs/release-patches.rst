Release patches split, and the final DEFs compared with run R6
==============================================================

Releases 1.1 and 1.3 are patches on release 1.0's sources. Each patch is
now two parts: an RTL part (``design.json`` and ``rtl/``) and a bench part
(``tb/`` alone), applied RTL first (``eco/holdoff/holdoff_rtl.patch`` with
``holdoff_bench.patch``, ``eco/single/single_rtl.patch`` with
``single_bench.patch``). Synthesis and layout depend on the RTL part only,
so a change of the bench leaves every netlist and layout as it was. This
record holds the two checks that the releases did not move.

Patched RTL byte-equal
----------------------

Run on 2026-12-24 in a scratch folder. The sources of the commit before the
split (the whole patches ``holdoff.patch`` and ``single.patch``) and of the
commit of this record were each taken with ``git archive``; the old tree got
the whole patches in release order, the new tree the RTL parts alone, and
``rtl/`` and ``design.json`` were copied out after each release's patch.
``diff -r`` of ``rtl/`` and ``cmp`` of ``design.json``:

================= ====================================== ====================
release           result                                 SHA-256 of the sums
================= ====================================== ====================
1.1 (holdoff)     rtl/ and design.json byte-equal        50984ad994adb8ed
1.3 (single-shot) rtl/ and design.json byte-equal        f648444b61081307
================= ====================================== ====================

The last column is the SHA-256 of the ``sha256sum`` listing of the 17 RTL
files and ``design.json``, sorted by path, equal on both sides. As a check
of the comparison, one trailing space added to ``endmodule`` in a copy of
release 1.3's ``rtl/jst_limit.sv`` made ``diff -r`` report
``189c189`` and exit with 1.

The bench parts were remade on the changed ``tb/`` and apply with no
offset. Release 1.3's bench is ``tb/`` with the two bench parts.

Final DEFs against run R6
-------------------------

``scripts/compare_defs.py`` compares the SHA-256 of the four final DEFs
with ``runs/release-6.sha256`` (``make compare-defs``; ``make signoff``
runs it after the layouts are built). The digests are those of the working
build whose DEFs of releases 1.1 to 1.3 R6's clean clone matched byte for
byte; R6 did not compare release 1.0's DEF.

=================================== ========================================
build                               result
=================================== ========================================
working build, 2026-12-24, first    4 equal, 0 differ or missing
clean clone at the commit that      4 equal, 0 differ or missing (layout
added the script, THREADS=4         build and comparison in 25 min)
working build rebuilt from an       4 equal, 0 differ or missing (rebuild in
empty build folder, THREADS=8       24 min 31 s)
=================================== ========================================

Seen to fail on a changed DEF: the four DEFs were copied to a scratch
folder, the script passed on the copy (exit 0), then one space was added at
the end of line 1121 of the copy of release 1.2's DEF::

  PASS 1.0      build/flow/results/asap7/jst/base/6_final.def: equal (41,400,185 bytes)
  PASS 1.1      build/flow/results/asap7/jst/holdoff/6_final.def: equal (41,739,214 bytes)
  FAIL 1.2      build/flow/results/asap7/jst/spares/6_final.def: differs (sha256 9811482f70ccfc74, expected 8ee7646b1d3721d1)
  PASS 1.3      build/flow/results/asap7/jst/single/6_final.def: equal (42,034,090 bytes)
  3 equal, 1 differ or missing

with exit status 1. A missing DEF counts as a difference. The comparison
of the release run's clean clone is in the record of that run.
