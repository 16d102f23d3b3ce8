p2 and p3: placement repair on the delay-driven netlist
=======================================================

With the delay-driven mapping the design has 53,522 cells and the die was derived again at 50% utilization,
2313.60 x 1542.24 um. Run p2 was stopped after ``repair_design`` at a WNS of -8.20 ns. Legalization had pushed
the repair buffers that the placer put inside the fit-cluster fence up to 600 um out of it, so every net they
drove crossed the cluster boundary. The fix made every new cell that lands inside the fence join the fence's
group (``join_cluster`` in ``flow/libs.tcl``).

Run p3 then ran ``repair_design`` and two passes of ``repair_timing``. The second pass reached a WNS of
-0.467 ns at 50 endpoints, but the placed result read::

    wns max -1.665
    tns max -188.200

The worst path (``u_fit/u_seq``, a context's ``head`` register to ``read_select``) had 5.3 ns of logic and a
string of 25 ``rebuffer`` cells of ``sg13g2_buf_1`` that added 3 ns. Other fanout strings of ``sg13g2_buf_1`` cost
1 to 1.5 ns on FMA, configuration and background paths. Two changes followed. ``sg13g2_buf_1`` is barred from
repair (TNS after ``repair_design`` went from -6033 to -3092 ns), and the chains are removed between the repair
passes. In the sequencer the issue decision was moved a cycle ahead (commit 3e20f3d): each context keeps its
next operation decoded in registers and registers its readiness per unit, which took the sequencer's worst
unplaced path from 5.95 to 4.34 ns at an unchanged 1,580 cycles per gate.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst unit
   * - p1
     - -10.10
     - -10019
     - ``u_fit/u_mul``
   * - p2 (stopped)
     - -8.20
     -
     - repair buffers out of the fence
   * - p3
     - -1.665
     - -188.2
     - ``u_fit/u_seq``
