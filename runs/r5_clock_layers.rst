r5: the r2 fence with shared ties, and clock nets held to Metal3 to Metal5
========================================================================

Run r5 builds commit 03fd236 from the floorplan on: the fence of r2 (52%), its 4,951 tie cells shared as
1,268, a second global placement that is routability driven, the split clock gates, clock nets on Metal3 to
Metal5, and estimates and extraction as sign-off reads them (platform cell Liberty, wire capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one).

First placement read 48.9% utilization, 48.3% density in the fence and a fence box of 24.9% of the core.
Placement met setup (WNS 0.000 ns, 9,835 repair buffers). The tree stage read -0.213 ns before repair and
met setup and hold after it (hold +0.046 ns, 500 hold buffers). ``report_clock_skew`` read 1.16 ns on
``clk``, between a register of the FMA and a clock gate, whose clock arrives ahead of its flops by the gate
and the small tree below it.

Global route
------------

Global routing took 23 minutes and stopped the stage at 543 overflow markers (limit 200)::

    Metal2   59.75%   overflow  46        (r2: 60.13%,   2)
    Metal3   61.05%   overflow 126        (r2: 60.71%,  46)
    Metal4   36.63%   overflow 109        (r2: 35.79%,  10)
    Metal5   33.74%   overflow 293        (r2: 34.19%, 121)
    Total demand 798,409 (r2: 796,385)

Setup read -4.66 ns and hold -1.63 ns on the global routes. The markers stand where r2's did, over the
register file between x = 1000 and 1500 um, but three times as many, and 130 are vertical against 8 in r2.
Demand is the same as r2's. What changed in that region is the clock: with clock nets held to Metal3 and
above, each of the register file's clock pins takes a via stack through Metal2 and its vertical runs move to
Metal4, where overflow went from 10 to 109.

Fix
---

Clock nets take the signal layers again (run r6, from r5's placement). The stopped database of r5 was
taken on by hand without repair on the global routes (antenna repair and filler as in r2's resume, then
``flow/route.tcl``) to learn what detailed routing makes of 543 markers.
