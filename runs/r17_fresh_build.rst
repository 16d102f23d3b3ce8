r17: the committed flow from synthesis, and the eighth ECO pass
===============================================================

Run r17 is ``make signoff`` in a fresh clone of commit 1365160 with an empty ``build/``, on eight threads.
It is the first build of the committed flow from synthesis: r15 and r16f were taken on from r12's routed
ECO result by the passes of later commits. Its stages so far repeat r12 figure for figure.

==========================================  ==============================  ==============================
figure                                      r12 (runs/r12_routed.rst)       r17
==========================================  ==============================  ==============================
cells after synthesis                       54,924                          54,924
after the tree (estimates), setup / hold    -0.016 / +0.046 ns              -0.016 / +0.046 ns
hold buffers at the tree                    743                             743
global-route overflow markers               198                             198
global routes before repair                 -1.296 ns, TNS -191.2 ns        -1.296 ns, TNS -191.2 ns
global routes after repair                  -0.580 ns, TNS -25.9 ns,        -0.580 ns, TNS -25.9 ns,
                                            hold -0.386 ns                  hold -0.386 ns
detailed routing                            0 violations, two antenna       0 violations, two antenna
                                            rounds (120 and 1 diodes)       rounds (120 and 1 diodes)
extracted, before the first ECO pass        -0.924 ns, TNS -7.0 ns,         -0.924 ns, TNS -6.99 ns,
                                            hold -0.756 ns                  hold -0.756 ns
first ECO pass: cells new or moved, nets    508, every net                  508, 79,963 nets
routed again
after the first pass (extracted)            -0.713 ns, TNS -4.7 ns,         -0.713 ns, TNS -4.68 ns,
                                            hold -0.296 ns                  hold -0.296 ns
second pass: cells new or moved, nets       405 (r12x, an earlier           408, 920 nets
routed again                                version of the pass)
==========================================  ==============================  ==============================

Synthesis took 2 minutes, floorplan to tree 28, global routing 69 and detailed routing with its antenna
rounds 87 (21:44 to 00:50 on 2026-12-23 and 24). The first ECO pass, which routes every net again, took 89
minutes to its routed database.

From r17's logs (``groute.log``, and ``eco2.log`` at the start of the second pass)::

    global route: 198 overflow markers, 8 of them at the column's east end
    == before the ECO (pass 2)
    wns max -0.713
    tns max -4.676
    worst slack min -0.296
    ECO: 408 cells new or moved, 920 nets to route again

RSZ-0074 in a pass after the guided passes
------------------------------------------

Trial r16h, a further pass of ``flow/eco_detours.tcl`` on r16f, stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin u_fit/u_operand/fma_b[26]/Q net rs_width[26]

The pass loads the route guides of the database into the global router, and the resizer estimates each
net that it changes from them. ``flow/eco_guides.py`` gave each pin a Metal1 guide in the one global-routing
cell under the centre of its box. To see whether such guides leave the resizer without a tree, we routed
r17's tree-stage database globally (five congestion rounds, four threads), let ``flow/eco_guides.py`` hold
every net over 50 um to its pins' box (836 nets, SRAM mode ``around``), and ran ``estimate_parasitics
-global_routing`` on the result:

==========================================  ==============================
guides                                      EST-0026 (missing route to pin)
==========================================  ==============================
global router's own                         0
box guides, Metal1 guide at the pin centre  164 warnings on 77 nets
box guides, Metal1 guide in every cell      0
under the pin
==========================================  ==============================

Every one of the 82 pins named sits across a cell edge (82 of 82), and most are the outputs of fanout
buffers, whose pins are tall. The global router puts such a pin in the cell next to the one that the
script chose, finds no guide there, and the resizer's estimate of the net fails: a warning in
``estimate_parasitics``, an error in ``repair_timing``. The script now puts a Metal1 guide in every cell
that a pin's box overlaps.

The eighth pass
---------------

In s10 on r16f, two of the three open items lay on nets that the sixth or seventh pass routed again after
its repair had timed the old wires. ``scan_out[0]``'s net, routed shorter, misses output hold in ``shift``
by up to 42 ps, and ``u_bank_b/net14972``, which goes back onto new global guides in each pass since the
bank SRAMs part its pins, reads 2.542 ns of slew against 2.507 ns. The eighth pass (``make eco8``) runs the
same script with no net routed again of its own accord, so that its repair works on the extracted wires of
the seventh pass's result. The third item, a register-file clock leaf at 232 ps at the typical corner, read
0.284 ns at the slow corner, under the 0.3 ns of slew at which the sixth and seventh passes route a clock
net again if its guides also reach more than 800 um beyond its pins, which was not measured for that leaf.
The slew rule is now 0.17 ns, since sign-off's 150 ps at the typical corner is about 0.18 ns at the slow
one. The new rule has not run on a routed database yet, and the eighth pass only in trial t8 below.

Trial t8 ran the eighth pass's recipe (``flow/flow.mk``, ``eco8``) on six threads beside r17, with r17's
routed database and its extraction standing in for the seventh pass's. Its repair ran without RSZ-0074 on
the global router's own guides: 23 skew buffers, 251 cells resized and 55 buffers inserted for slew, setup
from -0.924 to -0.116 ns and hold to +0.051 ns on estimates for the changed nets, 478 cells new or moved and
1,394 nets to route again, 293 of them held to their pins' box. Detailed routing reached zero violations
after 13 iterations (11,173 after the first) in 86 minutes on six threads, and the first antenna round
found 19 nets. The repair itself took 7 minutes. It shows that the recipe runs and routes. It says nothing of its effect on s10's misses, which only r17's own
seventh pass can show.

Passes two to eight and sign-off s11
------------------------------------

r17 went on from its second pass in a later session, in the same folder, and reached sign-off. From the
second pass on, the figures differ from r15's by up to 29 ps. r15 ran passes two to four of commit
8b48958 and the fifth of 6102a65 on r12's result, and we have not traced which change since moves them.
Figures are the flow's own extraction at the slow corner, setup / hold, and the minutes include the
extraction before each pass:

====  =========================  ==================  ===============  =======
pass  cells new or moved, nets   after the pass      r15 / r16f       minutes
====  =========================  ==================  ===============  =======
2     408, 920                   -0.202 / -0.003 ns  -0.219 / -0.005  43
3     116, 397                   -0.124 / -0.041 ns  -0.130 / +0.024  47
4     34, 194                    -0.118 / +0.031 ns  -0.147 / +0.030  44
5     78, 302                    -0.111 / +0.024 ns  -0.121 / +0.051  41
6     25, 153, 41 detoured nets  -0.055 / -0.001 ns  -0.014 / +0.051  27
7     15, 75, 13 detoured nets   -0.074 / -0.057 ns                   27
8     4, 21                      0.000 / +0.051 ns                    15
====  =========================  ==================  ===============  =======

The eighth pass did what it was written for: pin swaps took setup from -0.074 to +0.052 ns on the
extracted wires, and one hold buffer mended ``scan_out[0]`` (-0.057 ns). Sign-off s11 (the
``signoff run`` of ``make signoff``, 2026-12-24) reads::

    SIGNOFF FAIL popa_fdp (not signed off): 26 passed; failed: slack, rebuilt; open: clocks, electrical, record
    fail pending/*: nothing fails under the pending row popa_fdp:slack: remove the row
    fail slew/func/typ_1p20V_25C: 431.19 ps (at most 150), u_fit/u_regfile/entry[998]$_DFF_P_/CLK; 8 of 10101 pins over
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_b/_0870_/A2 2.541 ns (at most 2.507)

Every setup and hold item passes (setup +0.013 ns slow, +1.665 typical, +2.260 fast; hold +0.144, +0.088,
+0.051 ns), in both modes, so the slack row is gone from ``signoff/pending``. ``rebuilt`` failed because
the committed views were r16f's; r17's are committed with this record. DRC (0), LVS, antennas, IR drop
(0.145%), power (91.77 mW), gatesim 24 of 24, bench, coverage and mutants pass. The project's own
checks pass: the four-state run, scan shift through all eight chains (seven of 1,422 and one of 147),
the floorplan on the final layout (fit cluster 27.0% of the core), port clocks and views.

Two items stay open, both on wires that no pass times before routing them:

- Clock slew. The leaf of ``g_entry[0].u_gate`` (buf_16, four registers, 244 um of half-perimeter) is
  routed 1,288 um out to x = 1,628 um. Its guides reach 431 um beyond its pins, under the 800 um at
  which the sixth and seventh passes route a net again, so the new 0.17 ns slew rule never saw it
  (0.506 ns at the slow corner).
- ``u_bank_b/net14972``: a buf_8 south of the accumulation SRAMs drives two loads north of them over
  4,011 um of wire, out to x = 1,702 um, where the way round the column's east end is about 1,000 um.
  Repair on extracted wires reports the miss but inserts nothing (EST-0027: a routed net has no
  estimate), so every pass leaves it.

Trial t9 (four threads, on r17's eighth-pass database) split that net by a buf_8 at the corner of the
SRAMs' 10 um keep-out that gives the shortest way round (``insert_buffer -location``), with a second
net near the limit (``u_fit/u_samples/_0495_``, 2.335 ns) split at its midpoint. Its routed result has
no slew miss left on the flow's extraction, but a setup miss of -0.036 ns (TNS -0.073 ns) that has not
been read yet, so the script is not part of the flow at this commit. A version that also routes again
the register-file leaves above 0.17 ns whose guides reach more than 200 um beyond their pins (five
leaves, each with at least 2.1 ns of setup slack before it and 0.23 ns of hold slack after it) was
running when this record was written.

The ninth pass on r17
---------------------

The slew split alone with the eighth pass's repair after it (trial t9) removed the slew miss but, once
routed, took ``g_context[0].u_context/following[5]`` from +0.013 to -0.036 ns: the repair, at a 0.05 ns
margin on extracted wires, swapped pins on three cells of that path and added a hold buffer, and the
nets it touched came out of the router slower than their estimates. The committed pass therefore runs
no repair. It also routes again the register-file leaves whose registers see more than 0.17 ns of clock
slew at the slow corner and whose guides reach more than 200 um beyond their pins, leaves with less than
0.15 ns of hold slack after them excepted. From ``eco_slew9.log`` and ``eco_guides9.log`` of r17::

    slew: u_bank_b/net14972 (2.541 ns) split by a buffer at (809.8, 915.9) um, 1008 um from driver to loads this way
    slew: u_fit/u_samples/_0495_ (2.335 ns) split by a buffer at (809.9, 1258.8) um, 60 um from driver to loads this way
    clock: clknet_1_1__leaf_u_fit\/u_regfile\/g_entry\[0\].u_gate\/u_cell_split_1_net routed again, 0.506 ns of sink slew, guides 431 um beyond its pins, 0.380 ns of hold slack after it
    ECO: 2 cells new or moved, 9 nets to route again
    guides: 5 of 9 unrouted nets held to their pins' box, 0 beyond the limit kept for the SRAMs

Five leaves were routed again (0.184 to 0.506 ns of sink slew, 273 to 487 um beyond their pins, 0.231 to
0.380 ns of hold slack after them). Through the split nets the paths had 4.094 ns of setup slack and
0.015 ns of hold slack (``u_bank_b/even_enable``) on estimates without the new wires. The pass routed to
zero violations, and on the final extraction (flow's view, slow corner) setup is met, hold is +0.051 ns,
no pin misses slew and no register clock pin sees more than 0.17 ns. The sign-off run of this result,
s12, was running when this was written. Trial t9b, the same edits with the eighth pass's repair after
them, ended at -0.005 ns on the flow's extraction, again from the repair's changes.

Sign-off s12::

    SIGNOFF FAIL popa_fdp (not signed off): 27 passed; failed: clocks, electrical, rebuilt; open: record
    PASS  drc          3 of 3 items passed, 4855 s


    PASS  slack        39 of 39 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row popa_fdp:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row popa_fdp:clocks: remove the row
    FAIL  rebuilt      3 of 4 items passed
            fail views/popa_fdp_slow_1p08V_125C.lib: 2 entries differ

Worst slack from its timing tables: setup +0.013 ns slow (``following[5]``), +1.665 typical, +2.260 fast;
hold +0.144 slow, +0.088 typical, +0.051 ns fast, the same in ``shift``. Both pending rows are removed and
the ninth pass's views are committed.

Sign-off s13 and s14 on r17n
----------------------------

r17n is r17's folder after the ninth pass: everything in it was made by the committed flow from an empty
``build/``, the first eight passes at 766844c and the ninth at 2e5268e. s13 is ``signoff run
signoff/popa_fdp.toml --record -j 6`` at commit 1cf0186, started at 11:20 on 2026-12-24::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 822 s
    PASS  clocks       16 of 16 items passed, 1529 s
    PASS  electrical   19 of 19 items passed, 816 s
    PASS  drc          3 of 3 items passed, 4935 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row popa_fdp:record: remove the row
    SIGNOFF FAIL popa_fdp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

It wrote ``runs/signoff.csv`` from its figures (setup +0.012908 ns, hold +0.050861 ns, cell area 1.4745e6 um²,
wire length 6.0818e6 um, power 91.757 mW, 46,333 timed endpoints). The record row was removed, which left
``signoff/pending`` empty, and the file was deleted.

s14 is ``signoff run signoff/popa_fdp.toml --release -j 6`` at commit d85f4fd on the same folder, started at
14:12 and ended at 14:57 (DRC 2,278 s into the run, mutants last at 2,460 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 719 s
    PASS  clocks       16 of 16 items passed, 1110 s
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  ir           2 of 2 items passed, 2124 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2460 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS popa_fdp: 31 passed; not applicable: frozen, levels, faults

Its figures equal s13's: setup +0.013 ns slow (``g_context[0].u_context/following[5]``), +1.665 typical, +2.260
fast; hold +0.144 / +0.088 / +0.051 ns in ``func`` and ``shift``; scan output hold +0.159 ns at the fast corner
(``scan_out[1]``); port skew 0.184 ns for ``clk`` and 0.030 ns for ``cmd_clk`` at the slow corner, 0 port
registers over; clock slew 109 ps at worst (typical corner, limit 150 ps); worst data slew 0.561 ns against
0.595 ns at ``u_tbl`` ``A_DIN[8]`` (slow); IR drop 0.146% on VDD and 0.083% on VSS; power 91.76 mW
(clock tree 30.22 mW); 0 antenna nets, 0 router violations, 0 opens and shorts, LVS 175,118 instances and
80,775 nets matched.

The own checks on r17n: ``make xcheck`` (8 passed) and ``make scan-check`` (9 passed, 10,101 scan flops) ran
in ``make signoff`` after s12; ``make check-floorplan-final`` (27.0%, 22,812 cells), ``make check-views``
(pass) and ``make port-clocks`` ran on their own at 1cf0186, since s12's ``make signoff`` stopped before
them with the session. ``make views-compare COMPARE_CASES="budgets mean ideal nominal"`` ran at 1cf0186 too;
its table is in the integration notes.

r18, ``make signoff`` in a fresh clone of 1cf0186 with an empty ``build/`` on eight threads, started at 11:13
and is to rebuild r17n from one commit for release 1.0. Its routed database ``route.odb`` (before the ECO
passes) has the same MD5 as r17's (b3208121ebc0d62057862d19a8bec508), and its logs through the first pass's
repair give r17's figures line for line, so the flow repeats exactly at eight threads in another folder.
The first ECO pass's result ``eco.odb`` has r17's MD5 too (431a06b28789191d170637c503a14674, at 15:52), and
so has the second pass's ``eco2.odb`` (b6b9016d222cab4532a4cedb2b41b289, at 16:44).

r18 went on to the final database in the next session, every database with r17n's MD5, and ended SIGNOFF PASS
with and without the release bars: ``runs/r18_release.rst``.
