r14, and later ECO passes on r12's routed result (r12x, r12y), sign-off run s5
===============================================================================

These runs follow ``runs/r12_routed.rst``. Slack is at the slow corner in ``func`` mode, on the flow's own
extraction unless a line names a ``signoff`` run, whose figures equalled the flow's on every layout so far
(r12's final: -0.713 ns in both).

r14: the flow of 9421a56, stopped after global routing
-------------------------------------------------------

Run r14 was the committed flow of commit 0d27452 (flow 9421a56 plus the ECO route of 23088d7), in a checkout of
that commit, with eight threads. Synthesis, floorplan and placement were r12's (their stage inputs had the same
content, so ``make`` took them over); the tree stage repeated its fanout split up the tree.

========================================  ====================================  ==================================
figure                                    r14                                   r12
========================================  ====================================  ==================================
after the tree (estimates)                -0.016 / +0.046 ns                    -0.016 / +0.046 ns
global-route overflow markers             219                                   198
global routes before repair               -1.272 ns, TNS -146.7 ns              -1.296 ns, TNS -191.2 ns
after ``repair_design``, setup repair     -2.317 ns (``u_bg/ld_data[24]``),     -0.561 ns, 260 endpoints
                                          207 endpoints
after hold repair (200 / 46 buffers)      -2.460 ns, TNS -549.1 ns, 488         -0.580 ns, TNS -25.9 ns
                                          endpoints in ``u_fit/u_seq``
========================================  ====================================  ==================================

The two worst paths of r14 read +0.401 ns (``u_result/ram_write`` to the sequencer's ``following[5]``) and
+0.952 ns (``u_bg/norm_value[30]`` to ``ld_data[24]``) on placement estimates of the same database: the misses
come from global-route detours on a few nets of those paths (``u_bg/wire12021`` and ``wire23012``, two long-wire
repeaters in a row), not from the logic. With the same placement and nearly the same tree, repair on global
routes ended 1.9 ns apart between r12 and r14. r14 was stopped in detailed routing. Commit dc5c90e puts the
tree stage back to r12's single fanout split, since r12 is the run whose routed result is known, and leaves
the clock nets of more than eight sinks to the later ECO passes below.

The first ECO pass repeats r12's
---------------------------------

With the scripts of dc5c90e the first ECO pass (``flow/eco.tcl``, ``FLOW_ECO_PASS`` unset) was run again on
r12's ``route.odb`` and ``route.spef`` with eight threads (``build/flow_rep1``). It read the same figures
(-0.924 ns, hold -0.756 ns, 5 clock drivers split, 508 cells new or moved) and wrote an ``eco_placed.odb``
whose DEF is byte for byte that of r12's (md5 24b9e2fb...). Its detailed route was not run again. The stages
before it have the same inputs as r12's, so a build of dc5c90e from synthesis is expected to reach r12's
routed ECO result; that build has not been run.

Second ECO pass: r12x and signoff s5
------------------------------------

The second pass (commit 55f04b2, ``make eco2``) reads the first pass's routed result ``eco.odb`` and its
extraction, and keeps every wire that it does not touch. On r12's result it:

- gave the shift constraints' minimum delays to ``scan_in`` and ``scan_out`` for the repair (signoff s4 read
  -0.908 ns shift hold from ``scan_in[5]`` and -0.063 ns at ``scan_out[1]``, which the functional
  constraints do not time for hold);
- split the nine clock drivers of 9 to 18 sinks into clones of eight (antenna diodes not counted);
- moved 87 port registers: the detector registers spread from 3.597 to 4.925 ns against a mean of 4.178 ns,
  and 50 of them had no tree net within 150 um that arrives late enough, so their groups got two to five
  ``sg13g2_buf_2`` stages ahead of their buffer (after: 4.134 to 4.237 ns, with the new nets timed without
  wires);
- split three clock drivers whose registers saw over 0.15 ns of slew;
- repaired 192 nets for slew, capacitance and fanout (44 buffers, 76 resized), 34 setup endpoints
  (-0.203 ns to +0.001 ns on its estimates, 15 resized) and 202 hold endpoints (205 buffers, +0.030 ns);
- with 405 cells new or moved, routed 917 nets again: 0 router violations after five iterations, then three
  antenna rounds (12 nets, 1, 1, then none), 59 minutes in all.

In the same session the changed nets have no parasitics: OpenROAD 26Q2 refuses to estimate a net in a
session whose other nets come from a SPEF (EST-0104, "inconsistent parasitics state", seen in a trial on
r12's ``eco.odb``), and the placement estimates of the whole database read -0.087 ns where the extraction
reads -0.713 ns. So the pass judges its clock edits and repairs on estimates that leave out the new wires.

signoff s5 judged r12x's final layout in a checkout of dc5c90e, with the groups of s4 (the source groups
bench, coverage, mutants and rtl left out, DRC in a run of its own):

=================================  ======================================  ======================================
check                              s4 (r12 final)                          s5 (r12x, second pass)
=================================  ======================================  ======================================
setup, slow                        -0.713 ns, 41 endpoints, 4.67 ns        -0.562 ns, 47 endpoints, 4.03 ns
hold slow / typ / fast             -0.422 / -0.410 / -0.385 ns             -0.442 / -0.362 / -0.296 ns
                                   (154 endpoints fast)                    (156 endpoints fast)
shift hold                         -0.908 ns (``scan_in[5]``), output      as ``func``; no scan-port miss
                                   hold -0.063 ns (``scan_out[1]``)
detector port skew                 0.642 ns, 82 of 156 over                0.583 ns, 7 of 156 over
clock slew, typical                534 ps, 1 pin                           571 ps, 8 pins
slew / capacitance / fanout        37 / 15 / 9                             47 / 14 / 1
power (typical, workload)          91.21 mW                                91.83 mW
rebuilt                            4 views differ                          LEF and pin order equal; both
                                                                           Liberty models differ
=================================  ======================================  ======================================

The worst setup path of s5 starts at ``u_fit/u_mul/result[2]``, clocked 0.88 ns after the capturing
register: its leaf hangs below ``clkbuf_5_27_0_clk_regs_split_1``, a clone of the pass's fanout split, whose
stage reads 0.801 ns on the extracted wires. The worst hold path runs from ``u_front/beat_index[5]`` to the
scan input of the port register ``hold_addr[5]``, whose group the pass delayed. Both come from clock edits
that were timed without their new wires. Of the 47 slew misses, the worst are the same as in s4:
``u_bank_b/u_sram_even`` ``A_DIN[25]`` (4.81 ns), whose driver stands at (715, 626) um, south of bank A's odd
SRAM, while the pin is on the top edge of bank B's even SRAM at (300, 906) um, so its 0.96 pF of wire runs
round the SRAM column; and ``read_select[259]`` (965 fF). New ones are the register-file nets that got hold
buffers (``entry[6]``, 628 fF against 300 fF, routed round the register file's rows).

Third ECO pass: r12y and signoff s6
-----------------------------------

The third pass (commit 1a15388, ``make eco3``) read r12x's routed result and its extraction. On the extracted
wires the second pass's clock edits showed what its estimates had not: the result port registers had moved
from a mean of 3.995 ns to 4.602 ns (five more than 0.5 ns from the clock's mean of 4.239 ns), behind the
fanout clones, and one clock driver had eleven sinks again. The pass split that driver, moved 52 port
registers into seven groups (two with delay stages; after: detector 4.143 to 4.326 ns, result 4.067 to
4.624 ns on its estimates), split two clock drivers of two registers each (``split into 1``: a driver of
two registers is not split, only moved to their center), repaired 134 nets for slew, capacitance and fanout,
46 setup endpoints (to +0.001 ns on its estimates) and 249 hold endpoints (212 buffers), and with 282 cells
new or moved routed 707 nets again: 0 router violations, antenna rounds 6, 1, then none, 74 minutes.

Its final extraction reads -0.428 ns setup (TNS -1.6 ns) and -0.675 ns hold (TNS -5.5 ns). The hold misses
are 20 endpoints, all into port registers whose clocks the pass moved again: ``u_result/res_data`` and
``skid_data`` (from ``write_width``, ``write_wind`` and the result SRAM's read register, -0.675 ns) and the
detector group of ``u_front/hold_addr[5]`` (-0.630 ns). As in the second pass, the new clock nets are timed
without wires while the pass repairs hold against them, so the clocks come out later than the repair saw.
Each pass that edits the clock tree on these terms leaves new hold misses behind its edits. The fourth pass
(commit 85b5627) therefore leaves the tree as routed and repairs the data paths on the extracted arrivals.

signoff s6 on r12y ran every group but DRC in a checkout of 5da2c51, whose committed views are r12y's (DRC
in a run of its own, ``signoff_s6drc``). It ends SIGNOFF PARTIAL with 26 groups passed and slack, clocks,
electrical and record open:

=================================  ======================================
check                              s6 (r12y, third pass)
=================================  ======================================
setup, slow / typical              -0.427 ns, 23 endpoints, 1.62 ns in all (``u_fit/u_regfile/entry[544]`` to
                                   ``u_fit/u_operand/fma_c[0]``) / +1.632 ns
hold slow / typ / fast             -0.675 / -0.549 / -0.463 ns, 20 to 22 endpoints
shift hold                         as ``func``; no scan-port miss
port skew                          0.781 ns slow, 0.567 ns typical (result registers, 8 of 156 over)
clock slew, typical                929 ps, 9 pins (``u_result/res_data[24]``)
slew / capacitance / fanout        77 / 17 / 0
power (typical, workload)          92.09 mW, 30.4 mW in the clock tree
IR drop                            0.149% (1.79 mV)
bench, coverage, mutants, rtl      pass (16 of 16 bench runs, 1,581 fit cycles a gate)
rebuilt                            pass (4 of 4)
=================================  ======================================

The own checks on r12y's folder: scan shift through the eight chains passes (seven of 1,422 and one of 147),
the fit cluster's box on the final layout is 30.9% of the core, the views check passes, and
``flow/port_clocks.tcl`` reads the detector registers at 4.145 to 4.980 ns (mean 4.219), the result registers
at 4.000 to 5.026 ns (mean 4.361) and every ``clk`` register at 3.418 to 5.209 ns (mean 4.206).

Fourth ECO pass: r12z
---------------------

The fourth pass (commit 85b5627, ``make eco4``, the last before the final stage) read r12y's routed result and
its extraction, left the clock tree as routed, and repaired 147 nets for slew, capacitance and fanout (32
resized, 2 buffers), 18 setup endpoints (3 resized, 29 pin swaps; +0.001 ns on its estimates) and 32 hold
endpoints (53 buffers, +0.031 ns). With 90 cells new or moved it routed 330 nets again: 0 router violations,
antenna rounds 2 nets, then none, 50 minutes in all.

Its final extraction reads -0.505 ns setup (TNS -9.4 ns) and -0.194 ns hold at one endpoint (register-file
scan input, ``entry[173]`` to ``entry[973]``). The hold misses into the port registers are gone, but the setup
misses are now some forty paths from the input ``res_ready`` to ``u_result/res_data`` and ``skid_data``, whose
data inputs received the hold buffers for the paths from the result SRAM's read register; the pass checked
the setup side of each hold buffer without the buffer's wires. ``flow/port_clocks.tcl`` on r12z: detector
4.140 to 4.985 ns (mean 4.214), result 3.996 to 5.035 ns (mean 4.362), every ``clk`` register 3.413 to
5.200 ns (mean 4.204); scan shift through the eight chains passes, the fit cluster's box is 30.9% of the
core, and the views check passes.

signoff s7 on r12z ran every group but DRC in a checkout of 6f98fa2, whose committed views are r12z's (DRC in
a run of its own, which passed in 6,022 s). It ends SIGNOFF PARTIAL with 26 groups passed and slack, clocks,
electrical and record open:

=================================  ======================================
check                              s7 (r12z, fourth pass)
=================================  ======================================
setup, slow / typical              -0.177 ns, 28 endpoints, 1.48 ns in all (``res_ready`` to
                                   ``u_result/skid_data[15]``) / +1.213 ns
hold slow / typ / fast             -0.028 / -0.147 / -0.194 ns, 1 to 2 endpoints (``u_fit/u_regfile/entry[173]``
                                   to ``entry[973]`` SCD; at the fast corner also ``det_last`` to
                                   ``u_front/beat_index[8]``, -0.033 ns)
shift hold                         as ``func``; no scan-port miss
port skew                          0.792 ns slow, 0.576 ns typical (result registers, 8 of 156 over)
clock slew, typical                943 ps, 13 pins (``u_result/res_data[24]``)
slew / capacitance / fanout        40 / 16 / 0; 19 ports meet logic with no buffer (23 in s4)
power (typical, workload)          92.14 mW, 30.4 mW in the clock tree
IR drop                            0.149% (1.79 mV)
bench, coverage, mutants, rtl      pass
rebuilt                            pass (4 of 4)
=================================  ======================================

The flow's own final report on r12z reads -0.505 ns (TNS -9.4 ns) where s7 reads -0.177 ns (TNS -1.5 ns).
Every miss is an input-port path, whose budget counts from the mean clock arrival; the flow times both
corners in one session and ``signoff`` one corner a run. On r12, r12x and r12y, whose worst paths lie inside
the block, the two agreed within 2 ps. The figures of this record are ``signoff``'s.

A port-register group across two interfaces
-------------------------------------------

The clock pin behind s7's worst clock slew and port skew, ``u_result/res_data[24]``, hangs on
``port_clock_0``, a buffer of the third pass at (1181, 1191) um. Its net carries six result registers at
y = 1397 um and two detector registers, ``u_front/hold_addr[5]`` and ``beat_index[8]``, at y = 577 um, 900 um
away: the pass grouped the strays of both interfaces at once, and the halving along the longer side left a
remainder group across both. The same two detector registers carried r12y's hold misses from
``beat_index[5]`` and ``ld_ctx_ready[0]``. Commit 8b48958 makes the groups for each interface apart. The first
pass on r12 had detector strays only, so its result is unchanged; the second and third passes change.

Run r15 takes r12's routed ECO result (the stage outputs of ``build/flow_r12`` up to ``eco.odb``, stamped as
built with the inputs of 8b48958) through ``make gds views`` of 8b48958, that is the second to fourth passes
with the fix. It was started at the end of the session of 2026-12-23 and had not ended when this record was
written.

Report excerpts
---------------

From s7's log (open items' reasons cut, lines shortened) and its DRC run::

    OPEN  electrical   6 of 19 items passed, 376 s
            fail slew/func/slow_1p08V_125C: 40 pins over; worst u_bank_b/u_sram_even/u_sram/A_DIN[25]
                 4.802 ns (at most 0.5952), u_fit/u_regfile/_9322_/A1 4.586 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_fit/u_seq/read_select[259]$_DFF_P_/Q
                 966.3 fF (at most 600), u_fit/u_regfile/entry[896]$_DFF_P_/Q 545.2 fF (at most 300)
            fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_out[3], scan_out[4],
                 scan_out[5], det_data[17], det_data[18] and 14 more
    OPEN  slack        32 of 39 items passed, 381 s
            fail setup/func/slow_1p08V_125C: -0.17663 ns (at least 0), res_ready to
                 u_result/skid_data[15]$_DFFE_PN0P_/D; 28 of 20863 endpoints miss, by 1.476 ns in all
            fail hold/func/fast_1p32V_m40C: -0.19376 ns (at least 0), u_fit/u_regfile/entry[173]$_DFF_P_/Q to
                 u_fit/u_regfile/entry[973]$_DFF_P_/SCD; 2 of 20844 endpoints miss, by 0.2268 ns in all
    OPEN  clocks       12 of 16 items passed, 783 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.79195 ns (at most 0.5), u_result/res_data[24]$_DFFE_PN0P_/CLK
                 at 4.796, mean 4.004; 8 of 156 port registers over
            fail slew/func/typ_1p20V_25C: 943.38 ps (at most 150), u_result/res_data[24]$_DFFE_PN0P_/CLK;
                 13 of 10101 pins over
    OPEN  record       10 of 17 items passed, 0 s
    SIGNOFF PARTIAL popa_fdp (not signed off): 26 passed; open: slack, clocks, electrical, record;
        not applicable: frozen, levels, faults; not run: drc
    PASS  drc          3 of 3 items passed, 6022 s
