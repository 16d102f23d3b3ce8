r1: first routed pass of the c5 database
========================================

Run r1 routed the clock-tree database of run c5 (RTL of 3e20f3d, flow of e379f8a) as the first full pass to
a GDS, so that every layout check of ``signoff`` could run once on a real layout. Its global route was the
first version of ``flow/groute.tcl`` (commit 46c27c8), and the steps after the overflow limit were run by
hand on the database that the stopped stage wrote, so the run cannot be rebuilt from a commit.

Global route
------------

The first step put a diode beside each of the 754 SRAM inputs and gates driven by SRAM outputs. Global
routing with adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5) and 50 congestion
iterations took 44 minutes and ended with::

    Metal3   61.38%   3 / 0 / 19
    Metal4   38.25%   0 / 1 / 4
    Metal5   37.45%   4 / 0 / 45
    Total    45.53%   7 / 1 / 68
    global route: 45 overflow markers, 0 of them at the column's east end

Every marker lies in the fit cluster's register file. The column's east end, where the plan expected
crowding, is clear. Timing on global routes read -5.751 ns, with the worst path into ``A_WEN`` of ``u_res``::

    0.96   u_result/_1182_/Y (sg13g2_nand2_2)
    1.48   u_result/_1366_/Y (sg13g2_nand2b_1)
    2.24   u_result/u_res/_4_/X (sg13g2_and2_1)
   -4.10   library setup time

A ``nand2_2`` drives a 1.37 mm net toward ``u_res`` with a slew of 1.2 ns already at the tree stage, where
it passed with 1.1 ns to spare. The SRAM's setup time follows the slew at its pins, from 0.73 ns there to
4.10 ns on the routed detours. The kit's 2.5 ns transition limit allows such nets, so the flow now repairs
to 0.75 ns at placement and after the tree.

Of the 754 diodes, 437 had been legalized more than 20 um from every pin of their net, because the strip
below ``u_res`` is full of hold buffers. They protect nothing and add a branch to the net, so the flow
now removes them. Antenna repair then stopped in its own legalization::

    [ERROR DPL-0036] Detailed placement failed.

for the same reason, since the fit fence took no other cells. With the fence released, repair found 156
violations, inserted 321 diodes and 21 jumpers and ended with none.

Detailed route and final
------------------------

Detailed routing took 56 minutes on 8 threads, from 17,323 violations after the first iteration to none::

    Completing 100% with 0 violations.

The flow's own extraction of ``final.odb`` read a setup WNS of -5.24 ns, TNS -598 ns and a hold WNS of
-1.58 ns. ``report_clock_skew`` gave 3.12 ns of setup skew on ``clk``. In the worst clock path the gate
cell of ``u_regfile`` entry 22 (``sg13g2_slgcp_1``) drives 0.346 pF to its gated tree with a slew of
2.18 ns, so that branch arrives 3 ns after the register tree, and the hold misses sit on scan paths
between register-file entries. In run c6 (below) every clock gate stands within 80 um of each of its loads after the tree.

``signoff`` (groups placement, macros, grid, routing, antenna, power, ir, drc, lvs and timing) on this
layout found 18 nets over the antenna ratio that ``check_antennas`` in the flow does not see (up to 259
against 200, on the detector inputs and on FMA operand nets), slew misses up to 8.6 ns and capacitance up
to 769 fF at the slow corner, and a fanout of 16 on two ``cmd_clk`` tree buffers. Setup read -6.34 ns
(1,252 endpoints) and hold -1.71 ns at the slow corner and -0.79 ns at the fast corner.
