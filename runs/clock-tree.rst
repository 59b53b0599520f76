Clock tree runs
===============

Runs C1 and C2 took the placed five-tracker layout through the clock
trees and the timing repair after them, with ``make cts``. They decided
how the macros join the core tree. The structure is in "Floorplan",
section Clock trees.

C1: macro pins on register leaves
---------------------------------

The macro clock pins were taken off before the tree was built and then
joined to the nearest register leaf net. The flow's latency report read
the banks far behind the registers at the slow corner::

    core_clk  rise  min 91.14  (trackers[1].pj.weight_sine[8]/CLK)
                    max 310.31 (ddj.banks[1].bank_ram.macro/rclk)

A macro clock pin loads 25 fF, as much as a whole cluster of some twenty
flops, and two banks with two pins each sat on one BUFx4 leaf. Hold
repair then added 3,079 buffers, many of them on the macros' data inputs.

C2: a buffer of its own for each macro
--------------------------------------

Each macro now gets a BUFx8 beside its pin. Fed from the leaf buffer's
own input net, the banks still came 30 to 50 ps after the registers,
because their buffer drives 50 fF and stands up to 24 um from that net's
driver::

    Clock core_clk  slow registers  4206  insertion  172.7 to  184.2 ps, mean  176.5, skew  11.5 ps  macros  181.6 to  215.9 ps

From L3 on, the macro buffer is fed from the net one level above the
nearest leaf buffer. The macros then lead the registers by about one
buffer, which helps their 50 ps input hold::

    Clock core_clk  slow registers  4206  insertion  165.9 to  187.6 ps, mean  173.2, skew  21.7 ps  macros  156.0 to  187.3 ps

======================== ============= ============= ==================
figure                   C1            C2            L3 (same hooks)
======================== ============= ============= ==================
macro latency, slow      up to 310 ps  182 to 216 ps 156 to 187 ps
hold buffers after tree  3,079         2,641         2,362
setup WNS after repair   +27.5 ps      +26.8 ps      not kept
======================== ============= ============= ==================

C1's latency is the extreme of both corners in one report; the later
figures are the flow's own per-corner report. Hold buffers stay above
2,000 in every run, because the 20 ps hold margin pads nearly every scan
path, where a flop's QN drives the next SI directly. A smaller margin
was not tried. After routing, the sign-off command read the worst hold
at the fast corner as 8 ps (L4 and L7), so the margin is mostly used up
by routing and no less would be safe.
