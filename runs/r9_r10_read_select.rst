r9 and r10: per-lane read selects at global route
=================================================

Run r9 is the committed flow of 8467c13 from synthesis, on a new machine, and repeats r8 figure for
figure through global routing. Run r10 is the same flow on the RTL of f21eaa3, whose register-file read
selects have one register per byte lane. Both ran with six threads. To compare the two on equal terms, each
tree database (``cts.odb``) was also routed globally in a session of its own, with the stage's layer
adjustments and 30 congestion rounds but without the SRAM diodes, and timed on the global routes before
any repair (``report_paths_by_unit``). Slack is at the slow corner in ``func`` mode.

Flow figures
------------

=====================================  ====================  ====================
figure                                 r9 (8467c13)          r10 (f21eaa3)
=====================================  ====================  ====================
flops / cells after synthesis          9,621 / 54,978        10,101 / 54,924
utilization at first placement         50.1%                 51.6%
fit cluster's share of the core        24.9%                 24.9%
after the tree (estimates)             -0.035 / +0.048 ns    -0.016 / +0.045 ns
setup skew reported after the tree     1.15 ns               1.35 ns
global-route overflow markers          217                   205
setup on global routes, stage          -1.578 ns             -3.075 ns
TNS on global routes, stage            (not recorded)        -1,261 ns
setup after repair and reroute         -2.629 ns             -3.291 ns
TNS after repair and reroute           -152.1 ns             -92.7 ns
=====================================  ====================  ====================

Global routes before repair, by unit
------------------------------------

================  =========================  =========================
unit              r9 endpoints / worst       r10 endpoints / worst
================  =========================  =========================
u_fit/u_regfile   207 / -1.451 ns            240 / -2.479 ns
u_fit/u_samples   54 / -0.814 ns             699 / -1.546 ns
u_fit/u_mul       97 / -0.919 ns             68 / -0.714 ns
u_fit/u_fma       78 / -0.612 ns             86 / -0.750 ns
u_bg              9 / -0.837 ns              29 / -0.561 ns
u_cfg             306 / -0.493 ns            200 / -0.422 ns
u_fit/u_operand   3 / -0.386 ns              7 / -0.541 ns
whole design      -1.451 ns, TNS -298 ns     -2.479 ns, TNS -693 ns
================  =========================  =========================

Diagnosis
---------

The operand stage was not the limit on r9's global routes before repair (-0.386 ns at three endpoints).
Its -2.629 ns after the stage came from the repair itself: two ``buf_2`` drivers on the select net and
three hold delay cells on the same path. The per-lane selects remove the heavy select nets, but on the
global routes of r10 before repair the operand stage reads -0.541 ns, so the change has not shown a gain
in slack. After the stage's repair the operand stage limits r10 again (-3.291 ns at 67 endpoints,
``read_select[73]`` to ``mul_b[11]``), with TNS down from -152.1 ns to -92.7 ns. On the own global route
the same kind of path spends 4.4 ns in one ``a22oi_1`` behind a ``buf_2`` that drives a lane copy of a
select, so a byte lane of one entry still spans a long wire: the register file's bits are not placed by
slice.

Both runs are limited by the clock-gate enables of the register file and the sample store. In r10 the
worst path runs from ``u_fit/u_fma/out_tag[6]`` through the write decode to
``u_fit/u_regfile/g_entry[20].u_gate/u_cell`` GATE (-2.479 ns). The launching register's clock arrives at
3.18 ns and the gate's at 1.85 ns, so the enable loses 1.3 ns to skew before any logic. Of that, 0.59 ns
is on the ``clk`` port net itself, which carries 0.40 pF to the two roots that the tree builder made (one
for the registers, one for the clock gates) and reaches them 0.82 ns and 0.22 ns after the edge. The rest
is the builder's balance: it places the gates' clock pins about one ICG and two buffer levels ahead of the
registers, so that the flops behind them arrive with the others.

A trial on r10's placement built the trees with ``-clk_nets {clk cmd_clk}``, so that no tree was built
behind the gates. The gates' clock came earlier still (1.54 ns against 2.82 ns at the latest register,
setup skew 1.53 ns), so the flow keeps the stock call.

A second trial (r10y) moved every clock gate after the build onto the net that drives the register
tree's nearest leaf buffer, removed the emptied gate tree and split the nets that then exceeded eight
sinks. On its own global route before repair the design reads -2.165 ns and TNS -179.6 ns, against
-2.479 ns and -693.4 ns for r10's tree, with the register-file gate enables at -1.329 ns (28 endpoints)
and the sample-store gates at -0.564 ns (16 endpoints). The flow takes this step from commit 24b0a44.
Run r11, that flow from r10's placement, reads 198 overflow markers and -1.296 ns, TNS -191.2 ns, in the
global-route stage before repair (r10: -3.075 ns and -1,261 ns; r9: -1.578 ns).

Both r9 and r10 were stopped in the global-route stage's antenna repair, whose reroute of about 95
diodes ran for 2.5 hours on one thread without output. Commit 24b0a44 leaves antenna repair to the
route stage, which repairs after detailed routing.

Next
----

- Drive the ``clk`` port net with one root buffer next to the port.
- Place the register file and its read logic by bit slice, so that a lane's select stays short.
- Run the flow of 24b0a44 through routing and the ECO stage to a whole ``signoff`` run.

Report lines
------------

r10, global-route stage (``groute.log``), after repair and the incremental route::

    global route: 205 overflow markers, 8 of them at the column's east end
    wns max -3.291
    tns max -92.673
    worst slack min -0.355
    u_fit/u_operand   67  -3.291  -36.789  u_fit/u_seq/read_select[73]$_DFF_P_/Q -> u_fit/u_operand/mul_b[11]$_DFF_P_/D
    u_bank_b           7  -1.826   -8.575
    u_fit/u_regfile   17  -1.561  -13.606

r10y, own global route before repair, worst register-file gate path::

    3.67  clock network delay at u_fit/u_fma/out_tag[5] (launch)
    3.15  clock network delay at u_fit/u_regfile/g_entry[20].u_gate/u_cell/CLK (capture)
   -1.33  slack (VIOLATED)

r11, global-route stage before repair::

    global route: 198 overflow markers, 8 of them at the column's east end
    wns max -1.296
    tns max -191.202
