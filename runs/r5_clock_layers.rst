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

r6: clock nets on the signal layers
-----------------------------------

Run r6 took r5's placement through the tree and global route of commit b85e2b5, with clock nets on Metal2 to
Metal5 again. The tree stage met setup and hold (hold +0.040 ns, 617 hold buffers, ``report_clock_skew``
1.26 ns). Global routing took 25 minutes and ended with 492 markers (total overflow 515: Metal2 38, Metal3
115, Metal4 90, Metal5 272), hardly fewer than r5's 543, so the clock layers were not the cause. Setup read
-4.41 ns and hold -2.57 ns on the global routes.

The stage was taken on by hand from its stopped database with the commands of ``flow/groute.tcl`` that follow
the routing. ``repair_design`` inserted 436 buffers and the incremental route took about 15 minutes. Setup
repair then ran 250 iterations in 15 minutes at the same worst path (-2.111 ns, ``u_cfg/fit_gates[2]``), while
TNS fell from -642 to -513 ns, and the run was stopped there. Setup repair on global routes and in the ECO
stage is now bounded to 300 iterations.

Against r2 (174 markers, the same fence), r5 and r6 share the tie cells shared in the fence, the second,
routability-driven placement, the split clock gates with a small tree below each, and 200 um between tree
buffers. Which of these raised the register file's overflow was not isolated.
One candidate stands out on reading, not yet tested by a run: a shared tie joins up to eight reset pins
within 25 um by a routed net, where each flop of r2 had its own tie beside it, so sharing trades cell area in
the fence for wires in its most crowded part.

r5 through detailed routing
---------------------------

r5's stopped database was taken on by hand, without repair on the global routes: antenna repair and filler
as in ``flow/groute.tcl``, then ``flow/route.tcl`` on six threads, with clock nets held to Metal3 to Metal5 as in
its global route. Detailed routing took the 543 markers to zero violations in 83 minutes::

    iteration      0       1      2      3     4     5  ...  11 (stubborn tiles)
    violations 17,340   9,478  8,236  1,698   463   243  ...   0

``check_antennas`` then found 17 nets over the ratio. One round of repair inserted 17 diodes and one jumper,
and the router ran again on the whole design: pin access 11 minutes, then 25 minutes of iterations from 955
violations to zero. The second check found no antenna violation. A round of antenna repair after detailed
routing therefore costs about 36 minutes here.

The clock on r5's routed wires (``flow/port_clocks.tcl`` on the extracted database, slow corner)::

    group      pins    min    mean    max   spread  (ns)
    detector     82   2.833  3.317  3.914  1.081
    result       74   3.302  3.456  3.521  0.219
    command     102   1.833  1.841  1.866  0.033   (cmd_clk)
    all clk    9480   2.545  3.122  4.935  2.390
    SRAMs         6   2.833  3.575  4.935  2.102
    regfile    1024   2.593  2.713  2.960  0.367
    execution  1129   3.180  3.455  4.192  1.012

The register file's gated branches arrive 0.4 ns ahead of the mean and pull it between two groups of leaves,
so 105 port registers stood more than 0.3 ns from it. The tree of r5 had its clock nets held to Metal3 and
above in a congested region, and one SRAM clock arrives 1.8 ns after the mean.

ECO stage on r5
---------------

``flow/eco.tcl`` ran on r5's routed database (twelve threads), with the ECO of commit 6a7a410. Before the ECO, on
the flow's extraction read as sign-off reads it, setup read -5.744 ns (TNS -696.7 ns) and hold -1.472 ns, with
765 slew, 14 fanout and 8 capacitance misses. The worst slews sit on the ``SCE`` pins of the split clock
gates (10.2 ns): ``scan_mode`` reaches all 384 gates unbuffered, and ``repair_design`` leaves the net alone
because the SDC holds it constant in both modes.

- Port registers: 105 stood more than 0.3 ns from the mean arrival, and no leaf with sinks near the mean lay
  within 150 um of any group, so none moved. A first version that took the nearest such leaf at any
  distance would have hung them on branches up to 1,069 um long.
- ``repair_design`` resized 627 cells and inserted 85 buffers. Setup repair, bounded at 300 iterations, took
  the flow's WNS from -5.744 to -0.939 ns and TNS to -31.2 ns (77 endpoints left, the worst at
  ``u_bank_b/px_data[46]``). Hold repair inserted 1,496 buffers to +0.030 ns.
- 4,692 nets lost their wires. The incremental global route took about 14 minutes.
- Detailed routing then found 23,632 violations halfway through its first pass, after 15 minutes, where
  the antenna round of r5 had found 955 in all. With 1,581 new cells legalized among routed ones and
  4,692 nets to route, the ECO's router works like a full route (83 minutes on r5). The run was stopped
  there, so no ECO result of r5 was written, extracted or judged.

Most of the new cells are hold buffers, and the flow sees input hold at the detector ports about 0.5 ns
worse than sign-off does (-1.070 against -0.562 ns on r2): with both corners loaded, the reference register
that the SDC picks for the port budgets is the one nearest the mean at both corners together, and at the
slow corner it stands 0.5 ns early. Hold repair in the ECO therefore adds buffers that sign-off would not
ask for. The next ECO should repair hold at each corner in a session of its own and move the split gates'
``scan_mode`` net under repair.
