r12 and r12b: the flow of 24b0a44 routed, and sign-off run s3
================================================================

Run r12 is the committed flow of commit 57dd48c (RTL f21eaa3, flow 24b0a44) from synthesis, with eight
threads, in ``build/flow_r12`` (``make gds``). It repeats r10's placement and r11's global routes figure for
figure. To judge a routed layout early, the global routes of r12 before repair were also saved in a session
of their own (the stage's script up to its repair, 30 congestion rounds, SRAM diodes), given their filler and
routed with ``flow/route.tcl`` on seven threads. That layout, r12b, has the repair of the tree stage but no
repair on global routes and no ECO. Its final database and views were made with ``flow/final.tcl``,
``flow/gds.py`` and ``flow/views.tcl``, and the whole ``signoff`` run s3 judged it in a checkout of 57dd48c.
Slack is at the slow corner in ``func`` mode unless a column says otherwise.

Figures
-------

=========================================  =================================  ===============================
figure                                     r12                                r12b
=========================================  =================================  ===============================
cells after synthesis                      54,924                             (r12's)
utilization, fit cluster's share           51.57%, 24.87%                     (r12's)
after the tree (estimates)                 -0.016 / +0.046 ns, 743 hold cells (r12's)
global-route overflow markers              198                                198
global routes before repair                -1.296 ns, TNS -191.2 ns           -1.296 ns, TNS -191.2 ns
global routes after repair                 -0.580 ns, TNS -25.9 ns,           no repair
                                           hold -0.386 ns
global-route stage time                    80 min (repair 55 min)             20 min
detailed routing                           0 violations, 90 min, two antenna  0 violations, 84 min, one
                                           rounds (120 and 1 diodes)          antenna round (124 diodes)
extracted, before the ECO                  -0.924 ns, TNS -7.0 ns,            -3.655 ns, TNS -536.4 ns,
                                           hold -0.756 ns                     hold -0.944 ns
=========================================  =================================  ===============================

The global-route stage took 80 minutes, against more than three hours for r9 and r10, which were stopped in
its antenna repair. Of the 55 minutes of repair, ``repair_design`` took about 25. A backtrace of the stalled
process showed each repeater it inserts on global-route parasitics sending its net back through the
global router (``ensureWireParasitic`` to ``updateDirtyRoutes`` to ``mazeRouteMSMD``).

ECO stage of r12
----------------

On r12's extracted wires the ECO stage (``flow/eco.tcl``) found 72 setup endpoints (-0.924 ns, TNS -7.0 ns)
and 104 hold endpoints (-0.756 ns, TNS -6.8 ns). It moved 32 port registers below tree nets nearer the
mean arrival of 4.16 ns (50 stay more than 0.25 ns from it), split five clock drivers whose registers saw
over 0.15 ns of slew, and repaired on the extracted wires with estimates for the changed nets: setup to
-0.116 ns at one endpoint, hold to +0.032 ns with 119 hold buffers. With 508 cells new or moved, every
net was routed again. Detailed routing reached zero violations, and the first antenna
round found 41 nets and inserted 145 diodes. Its global reroute then stopped the detailed router::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 163 DRT-0352

The same rounds pass in the route stage, which reads its guides from the database rather than from an
incremental global route in the same session. The ECO's detailed route and antenna rounds now run in a session
of their own that reads ``eco_placed.odb`` (``flow/eco_route.tcl``, commit 23088d7), and r12 was taken on
from its ``eco_placed.odb`` with it.

There the detailed route reached zero violations again, and three antenna rounds found 41 nets (145
diodes), then one, then one, after which no net is over the ratio. The session wrote ``eco.odb`` and then
stopped on a garbled last line, because the script's comment header had been edited while it ran (the
session reads its script as it goes); the database was written before. The final stage
(``flow/final.tcl``) on it reads, on the flow's own extraction at the slow corner::

    router violations: 0
    wns max -0.713
    tns max -4.676
    worst slack min -0.296
    tns min -17.084

==================  =========  ==========  ===========================================================
unit                endpoints  worst (ns)  worst path
==================  =========  ==========  ===========================================================
u_fit/u_seq         13         -0.713      ``g_context[0].u_context/head[37]`` to ``read_select[133]``
u_fit/u_fma         26         -0.160      ``u_operand/fma_b[24]`` to ``stage1_sum[25]``
u_fit/u_samples     1          -0.136      ``u_fma/out_tag[6]`` to a scratch clock-gate GATE
u_fit/u_mul         1          -0.012      ``u_operand/mul_op`` to ``stage1_sum[26]``
==================  =========  ==========  ===========================================================

The setup skew that the final stage reports is still 1.88 ns (``u_bank_a/u_sram_odd/rdata[33]`` at 5.15 ns
against ``u_bank_a/sum_single[1]`` at 3.27 ns), the SRAM column's crossings being untouched.

Sign-off run s4 on r12
----------------------

r12's final database, GDS and views were judged in a checkout of d9ddae5, whose RTL, bench, constraints and
``design.json`` equal those of 57dd48c, with its pending list. The run left out the source groups, which
s3 ran on the same sources (bench, coverage, mutants, rtl), and DRC, which runs on its own. It took 20
minutes and ends::

    SIGNOFF FAIL popa_fdp (not signed off): 20 passed; failed: goals; open: slack, clocks, electrical, rebuilt, record; not run: bench, coverage, mutants, rtl, frozen, drc, levels, faults

The DRC group, run on its own on the same GDS, passes in 4,932 s (the SRAMs are the kit's black boxes,
density not checked). The ``goals`` error is one of the run's selection: the gate-cycle goal reads a figure of the bench group,
which was left out. Antennas, LVS, routing (no violation), IR drop (0.146%), gatesim (24 of 24), equiv,
power (91.21 mW at the typical corner) and the constraint groups pass. Against s3:

=======================================  ============================  ============================
item                                     s3 (r12b)                     s4 (r12)
=======================================  ============================  ============================
setup, slow corner                       -3.654 ns, 1,177 endpoints    -0.713 ns, 41 endpoints,
                                                                       4.67 ns in all
setup, typical corner                    +0.646 ns                     +1.651 ns
hold, slow / typical / fast (func)       -0.944 / -0.771 / -0.637 ns   -0.422 / -0.410 / -0.385 ns
hold endpoints, fast (func)              268                           154
hold, slow (shift)                       -0.944 ns                     -0.908 ns (``scan_in[5]``)
slew / capacitance / fanout, slow        556 / 113 / 9 pins            37 / 15 / 9 pins
detector port skew                       0.641 ns                      0.642 ns
clock slew at register pins, typical     915 ps at 6 pins              534 ps at 1 pin
=======================================  ============================  ============================

The hold misses in ``func`` start at the detector inputs (``det_data[27]`` to ``u_front/hold_data[27]``),
whose registers arrive early against the port budget, and in ``shift`` at ``scan_in[5]``. The worst
slew is ``u_bank_b/u_sram_even`` A_DIN[25] (4.93 ns against 0.595 ns). The fanout misses are the clock
nets of 17 and 18 sinks that commit 9421a56 removes, which r12 predates. The committed Liberty models
(``rebuilt``) and the figure record (``record``) stay those of r2 and s2.

Sign-off run s3 on r12b
-----------------------

``signoff run signoff/popa_fdp.toml`` on r12b, with the pending list of 57dd48c, took 80 minutes (the DRC
deck 4,829 s) and ends::

    SIGNOFF FAIL popa_fdp (not signed off): 25 passed; failed: antenna, rebuilt, record; open: slack, clocks, electrical; not applicable: frozen, levels, faults

The groups lock, design, size, structure, crossings, equiv, placement, bench, grid, parasitics, corners,
coverage, exceptions, constrained, sdc, routing, macros, power, gatesim, ir, lvs, mutants, rtl, drc and
goals pass. DRC finds nothing (the SRAMs are the kit's black boxes, density not checked), the router left no
violation, IR drop is 0.145% (1.74 mV), and the workload takes 90.05 mW at the typical corner (29.4 mW of it
in the clock tree). The misses:

- ``antenna`` passes on the layout. Its group fails only because ``signoff/pending`` still holds an antenna
  row, which the tool asks to remove ("nothing fails under the pending row popa_fdp:antenna"). The flow's
  repair after detailed routing (24b0a44) has closed the class.
- ``rebuilt``: the committed Liberty models are those of r2 (``clk`` capacitance 0.5742 against 0.6491 pF in
  the models built from r12b, and 560 more entries). The views are renewed from the closing run only.
- ``slack``: setup -3.654 ns (1,177 endpoints, ``u_fit/u_fma/out_tag[5]`` to ``u_fit/u_regfile/entry[793]``),
  hold -0.944 ns slow, -0.771 typical, -0.637 fast (``u_bank_b/rd_stage_data[22]`` to ``sum_data[22]``), and
  ``det_ready`` output hold -0.007 to -0.060 ns. r12b had no repair after the tree, so these are the
  figures that r12's repair starts from. Setup is met at the typical (+0.646 ns) and fast (+2.234 ns)
  corners and in ``shift`` (+1.933 ns slow).
- ``electrical``: 556 slew, 113 capacitance and 9 fanout misses at the slow corner. The fanout misses are
  clock buffers of the tree with 16 and 17 sinks (below).
- ``record``: ``runs/signoff.csv`` holds s2, and setup and hold slack, cell area, wire length, power and
  the endpoint counts moved beyond their tolerances. The record is renewed after the closing run only.
- ``clocks``: port skew 0.641 ns at the detector (limit 0.5, 82 of 156 port registers over) and clock slew
  up to 915 ps at six register-file clock pins at the typical corner (limit 150 ps).

Clock tree on extracted wires
-----------------------------

On r12b's extraction the ``clk`` registers arrive from 3.34 to 5.15 ns (mean 4.13) at the slow corner, where
the placement estimates of the same tree gave 2.38 to 3.37 ns (``flow/port_clocks.tcl``):

==========  ======  ==========  ==========  ==========
group       pins    min (ns)    mean (ns)   max (ns)
==========  ======  ==========  ==========  ==========
SRAM        6       3.489       3.992       4.485
regfile     1024    4.436       4.524       5.145
execution   1129    3.672       3.933       4.217
rest        7801    3.338       4.102       5.054
detector    82      3.453       3.546       4.775
==========  ======  ==========  ==========  ==========

Three causes were read from the expanded clock paths:

- The four SRAMs of the accumulation banks span the column from x = 15 to 800 um, so the column is cut into
  strips that meet only east of x = 800 um. Ten clock nets had pins in two strips, and their wires go
  round the column's east end. ``clknet_3_3_0_clk_regs`` spans 300 um between its two pins and extracts at
  0.468 pF with 0.777 ns through the next buffer, where the estimate gave 0.07 pF. ``clknet_8_122_0`` feeds
  leaves 390 um below its driver across the same SRAM (0.448 pF, 0.770 ns). The registers of the banks and
  the detector port sit below these nets.
- The clock gates hang one level above the register leaves, so the gated register-file flops arrive about
  1 ns after the execution units that read them (offset +1.02 ns against -0.45 ns).
- The fanout split after the tree adds each clone to the net above, which left level-5 nets with 16 and 17
  sinks against the limit of eight.

The ``clk`` port net also carries 0.649 pF from the top edge to the tree root at (1168, 779) um, 1.24 ns of
insertion common to every register.

Trials r12c to r12e on r12's placement
--------------------------------------

Three changes to ``flow/cts.tcl`` were tried on r12's ``place.odb``, each routed globally in a session of its
own (the stage's script up to its repair) and timed before repair:

- r12c moves every tree buffer in the column whose parent lies in another strip to a net of the same depth
  driven from its own strip, and repeats the fanout split up the tree until no clock net has more than
  eight sinks. 25 buffers moved, the nets with pins in two strips fell from 10 to 4 (the rest are upper
  levels with no driver of the same depth in the strip), and no clock net has more than eight sinks.
- r12d repeats the fanout split up the tree and moves nothing.

=================================  ================  ================  ================  ================
global routes before repair        r12               r12c              r12d              r12e
=================================  ================  ================  ================  ================
overflow markers                   198               184               219               195
setup WNS                          -1.296 ns         -1.984 ns         -1.272 ns         -1.613 ns
setup TNS                          -191.2 ns         -329.5 ns         -146.7 ns         -164.7 ns
hold                               -0.843 ns         -1.025 ns         -1.070 ns         -0.606 ns
clock nets over eight sinks        9                 0                 0                 0
clock nets across an SRAM          10                4                 10                10
=================================  ================  ================  ================  ================

The moves of r12c cost setup in the sequencer (274 endpoints, -166 ns, against 157 and -46.5 ns), where
registers of one context module came to arrive 1.9 ns apart, so they were dropped. The repeated split of
r12d is kept in the flow (commit 9421a56): it removes the fanout misses and lowers TNS, and under it
the register-file gate enables fall from 77 endpoints at -1.296 ns to 10 at -0.284 ns. The worst path
moves to the bank B pixel adders (``u_bank_b/sum_word[24]`` to ``px_data[46]``, -1.272 ns), below the
nets that cross the column. Its hold figure before repair is 0.23 ns worse than r12's.

A third trial, r12e, took r12d and hung the clock gates two levels above the register leaves instead of
one. On the tree's estimates the register-file flops came 0.15 ns nearer the mean (offset +0.233 ns
against +0.379 ns, execution units -0.304 against -0.316 ns). On the global routes before repair it read
-1.613 ns, TNS -164.7 ns, hold -0.606 ns and 195 markers: the earlier register-file clock moves the worst
path into the register file (``u_fit/u_fma/out_tag[6]`` to ``u_fit/u_regfile/entry[792]``, 30 endpoints),
while the paths out of it gain. It was not kept.

Run r13: the write decode registered
------------------------------------

Run r13 is the committed flow of 73a4a5d, whose RTL registers the write-back decode a stage ahead of the
FMA and multiplier outputs (``make groute``, four threads). It reaches 10,261 flops and 54,981 cells
after synthesis, 51.98% utilization and -0.017 / +0.031 ns after the tree.

=================================  ====================  ====================
global routes                      r12 (57dd48c)         r13 (73a4a5d)
=================================  ====================  ====================
overflow markers                   198                   515
before repair                      -1.296 ns, -191.2 ns  -2.034 ns, -2,031 ns
after repair                       -0.580 ns, -25.9 ns   -1.394 ns, -59.3 ns
hold after repair                  -0.386 ns             +0.003 ns
failing gate-enable endpoints      0                     0
=================================  ====================  ====================

No register-file or scratch clock-gate enable fails after repair in r13, but none fails in r12 either,
whose repair mended them on the global routes. The worst path moves to ``res_ready`` into ``u_result/ev_meas_done`` (-1.394 ns), then the sequencer (82
endpoints, -0.826 ns) and the operand stage (-0.638 ns). Overflow rose 2.6 times, most of it over the register file
and sample store, since the decoded one-hot vectors carry 160 wires from the units into them where the
tag's index bits went before. The
RTL change was taken out again (91e6457). Registering the tag beside the register file and decoding there
would keep both the short enable path and the few wires, and is not yet written.

Not checked
-----------

r12b's figures are those of a layout without repair on global routes or ECO, and they are not a result of
the committed flow. The nets across the SRAM column, the gated-branch offset and the port net are not yet
addressed, and r12d was not taken past global routing.
