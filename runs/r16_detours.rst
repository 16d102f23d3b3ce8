r16: detoured nets routed again inside their pins' box, and useful skew at the multiplier's first stage
=========================================================================================================

This record follows ``runs/r15_eco_finish.rst``. Slack is at the slow corner in ``func`` mode, on the flow's
own extraction unless a line names a ``signoff`` run. Every trial below starts from r15's routed fifth-pass
result (``eco5.odb`` and its extraction, hard links into a folder of its own) and runs the pass scripts from
a copy of ``flow/`` taken when it started; the stages before are r15's.

Diagnosis on r15
----------------

Signoff s8 on r15 left 22 setup endpoints (WNS -0.121 ns), 23 slew and 3 capacitance misses at the slow
corner and 573 ps of clock slew at 9 register-file clock pins at the typical corner. The slew and
capacitance misses lie on six nets, the clock slew on one. ``scripts/route_detours.py`` on r15's final
database (route guides against the box of each net's pins, and the decoded wires of the named nets)::

    nets with guides: 80265
    reach over 50 um: 1427 nets
    reach over 100 um: 926 nets
    reach over 200 um: 499 nets
    reach over 400 um: 202 nets
    reach over 800 um: 38 nets
    net u_fit/read_select\[259\]: 5024 um routed for 535 um half-perimeter; Metal2 495, Metal3 2393, Metal4 1044, Metal5 1092
    net px_data_b\[43\]: 3623 um routed for 328 um half-perimeter; Metal2 103, Metal3 420, Metal4 1332, Metal5 1768
    net u_bank_b/net23566: 4973 um routed for 657 um half-perimeter; Metal2 234, Metal3 1195, Metal4 1495, Metal5 2050
    net u_fit/u_seq/g_context\[1\].u_context/_0457_: 2123 um routed for 403 um half-perimeter; ...
    net u_fit/u_seq/_0116_: 2851 um routed for 359 um half-perimeter; ...
    net clkbuf_1_0__f_u_fit\/u_regfile\/g_entry\[18\]...split_1_net: 2074 um routed for 222 um half-perimeter; ...

The guides of these nets run to the die's west edge and back (``_0457_``, with pins between x = 662 and
842 um, has guides from x = 0); the incremental global routes of the ECO passes took them round the
register file and the accumulation column, and the detailed router followed. u_bank_b/net23566 is driven by
a buf_16 with 0.10 ns of slew at its output and arrives with 3.06 ns at its loads: the wire alone.

The failing first-stage registers (``u_fit/u_fma/stage1_sum[*]``) are clocked at 3.52 ns against 4.20 ns at
their launching operand registers (s8's worst path), have about 5 ns of setup slack on the paths they launch,
and 2.4 ns or more of hold slack at their data inputs.

The sixth pass
--------------

``flow/eco_detours.tcl`` (``make eco6``) reads the fifth pass's result and its extraction and:

- clocks each register that misses setup by less than 0.15 ns, with more than 1 ns of setup slack after it
  and more than 0.3 ns of hold slack at its data input, one ``sg13g2_buf_2`` later (registers of one tree
  leaf share the buffer, placed at their centre);
- with ``FLOW_DETOUR_LIMIT`` set, destroys the wires of every signal net whose guides reach further than that
  beyond its pins, and of clock nets over it whose sinks see more than 0.3 ns of slew;
- repairs as the fifth pass did (design, setup with a 0.05 ns margin, hold with 0.05 ns).

``flow/eco_guides.py`` then replaces the guides of each unrouted net that reaches more than 50 um beyond its
pins with its pins' box (two global-routing cells wider on each side) on Metal2 to Metal5, and
``flow/eco_route.tcl`` routes the pass as before. The committed flow runs the script twice (``make eco6``,
``make eco7``), both times with ``FLOW_DETOUR_LIMIT=800``: the sixth pass keeps the global guides of any net
whose box overlaps an SRAM (mode ``keep``), the seventh takes those nets round the SRAMs (mode ``around``:
the box's cells wholly inside an SRAM leave every layer's guides, and a net whose pins those cells part keeps
its global guides). The final stage reads ``eco7.odb``.

Trials
------

=========  =============================================  ===============================  =============================================
trial      detoured nets routed again                     detailed route                   result
=========  =============================================  ===============================  =============================================
r16a       493 (over 200 um); skew: 1 register            16,757 / 6,261 / 4,866           stopped in the fourth iteration
           (data-and-scan hold rule, see below)           violations after iterations 0-2
r16b       493 (over 200 um); skew: 16 buffers            16,675 ... 4,313 after 5         stopped; again with the SRAM cells left out
                                                          iterations                       of Metal2 to Metal4: 5,033 after 3, stopped;
                                                                                           again with SRAM-crossing nets on global
                                                                                           guides (365 boxes): 10,211 after 1, stopped
r16c       38 (over 800 um); skew: 16 buffers             1st: 1,006 ... 97 ... 300,       1st: Metal4 shorts over the SRAMs, stopped
                                                          stopped in iteration 34;         2nd: 257 shorts, all against the VDD and VSS
                                                          2nd (SRAM cells out of Metal2    straps on Metal5 over the bank SRAMs, after
                                                          to Metal4): 836 ... 257 after    64 iterations
                                                          64 iterations;                   3rd: routed clean, antenna clean;
                                                          3rd (nets whose box overlaps an  -0.014 / -0.031 ns setup, +0.051 ns hold
                                                          SRAM keep global guides; 25      (flow)
                                                          boxes, 13 kept): 826 / 52 / 13
                                                          / 1 / 1 / 0
r16d       none; skew: 16 buffers                         110 / 21 / 9 / 0                 routed clean; -0.042 / -0.117 ns, +0.051 ns
                                                                                           (flow); signoff s9 below
=========  =============================================  ===============================  =============================================

- The first skew rule asked for 0.3 ns of hold slack at every input; the first-stage registers' scan inputs
  have 0.18 to 0.20 ns, so r16a moved one register only. From r16b on the rule reads the data input alone and
  leaves the scan input to hold repair; 16 buffers then took 19 registers on 16 leaves.
- Boxes across the accumulation column fail on the router: the SRAMs block Metal1 to Metal4 and the Metal5
  supply straps of their macro grid cross them, so no signal layer crosses an SRAM upright. r16c's third
  version keeps the global router's guides for any net whose box overlaps an SRAM.
- With 493 boxes (r16a, r16b) the router did not converge in the time a session allows; the region that sent
  those nets round is crowded on the tracks too. The limit of 800 um takes the 38 farthest nets (25 boxes).
- r16c's third version is the committed sixth pass (``eco_guides.py ... 2 50 keep`` on r16c's
  ``eco6_guided.odb`` gives its guides exactly, net for net, with the committed script); it took the root net ``clk`` (1,027 um beyond its pins, 0.87 ns of slew at its sinks)
  short, which moved every ``clk`` arrival about 1.1 ns earlier; it took the register-file clock net of s8's
  clock slew miss short too.

Flow-extraction checks of r16c (third version, ``judge`` script of the earlier records): slew misses left on
``u_bg/wire23554/A`` (3.56 ns, px_data_b[43]), u_bank_b/net23566 (3.05 ns), ``_0457_``'s loads (2.64 ns) and
two cells on a bank B net (2.53 ns); capacitance only at ``u_bank_b/px_data[43]`` (0.773 pF). The read-select
and register-file nets of s8 are gone. Setup: 5 endpoints from -0.014 to -0.002 ns (first stage and
``g_context[1].u_context/head[15]``).

Signoff s9 on r16d
------------------

Checkout 7c5ef1e with the sixth pass's files and r16d's views in ``views/``, every group but DRC (DRC started
beside it and stopped when r16d was superseded)::

    SIGNOFF PARTIAL popa_fdp (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, levels, faults; not run: drc

Setup -0.04232 ns at the slow corner, 5 of 20,863 endpoints, 0.117 ns in all (u_fit/u_operand/fma_b[26] to
u_fit/u_fma/stage1_sum[30]); hold +0.045626 ns; power 91.889 mW; wire length 6.1543e6 um. Electrical (23 slew
and 3 capacitance misses at the slow corner, worst u_fit/u_regfile/_9322_/A1 4.598 ns) and clock slew (572.86
ps at 9 pins) as s8, since r16d routes no detoured net again.

Run r16f: the seventh pass on r16c
----------------------------------

r16f ran the committed seventh pass (``FLOW_ECO_PASS=7``, ``FLOW_DETOUR_LIMIT=800``, guides in mode
``around``) on r16c's routed and extracted result, eight threads for the stages after. 13 nets still reached
more than 800 um beyond their pins: 6 got boxes round the SRAMs (among them px_data_b[43], u_bank_b/net23566
and ``_0457_``), 7 kept their global guides since the SRAMs part their pins. 4 skew buffers (4 registers);
repair: 7 pin swaps, setup +0.052 ns on estimates; 4 cells new or moved, 35 nets routed again. The router
ended at 285 / 5 / 0 violations, 0 antenna nets. The committed ``eco_guides.py`` in mode ``around`` gives
r16f's guides exactly from its ``eco7_guided.odb``.

r16g, the same pass with the detour limit off (skew and repair only) on r16c, routed clean too (11 / 1 / 0)
with flow-extraction setup met; it was kept as the fallback and not signed off.

Flow extraction of r16f: setup met (worst +0.014 ns at ``g_context[0].u_context/following[5]``), hold +0.051
ns; slew misses only at ``u_bank_b/_0870_/A2`` and ``_0868_/A2`` (2.542 ns), the loads of u_bank_b/net14972,
a buf_8 net whose box the bank SRAMs part; no capacitance miss.

Own checks on r16f's final layout (the scripts of the ``make`` targets, run on its folder): scan shift 9
passed; fit cluster 27.0% of the core; views check PASS; port clocks (flow extraction, slow corner): detector
registers 3.008 to 3.187 ns, result registers 2.924 to 3.250 ns, command registers 1.887 to 1.939 ns; ``clk``
registers 2.277 to 3.974 ns, mean 3.058 ns; SRAMs 2.441 to 3.411 ns, register file 3.301 to 3.596 ns,
execution units 2.607 to 3.191 ns, rest 2.277 to 3.974 ns; ``cmd_clk`` 1.887 to 1.953 ns. The root net's
shorter route moved every ``clk`` arrival about 1.1 ns earlier than r15's.

Signoff s10 on r16f
-------------------

Checkout 7c5ef1e with the sixth and seventh passes' files (as committed in 5c0a582) and r16f's views in
``views/``; every group but DRC, which passed in a run of its own beside it (``PASS drc 3 of 3 items passed,
4894 s``; SRAMs black boxes, density not checked)::

    SIGNOFF PARTIAL popa_fdp (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, levels, faults; not run: drc

The failing items of s10 (``report.json``; the pending text after each left out)::

    FAIL slack output_hold/shift/slow_1p08V_125C: -0.02031 ns (at least 0), u_bank_a/gate_error[46]$_DFFE_PN0P_/Q to scan_out[0]; 1 of 62 endpoints miss, by 0.02031 ns in all
    FAIL slack output_hold/shift/typ_1p20V_25C: -0.039803 ns (at least 0), u_bank_a/gate_error[46]$_DFFE_PN0P_/Q to scan_out[0]; 1 of 62 endpoints miss, by 0.0398 ns in all
    FAIL slack output_hold/shift/fast_1p32V_m40C: -0.041998 ns (at least 0), u_bank_a/gate_error[46]$_DFFE_PN0P_/Q to scan_out[0]; 1 of 62 endpoints miss, by 0.042 ns in all
    FAIL clocks slew/func/typ_1p20V_25C: 232.25 ps (at most 150), u_fit/u_regfile/entry[647]$_DFF_P_/CLK; 8 of 10101 pins over
    FAIL clocks slew/shift/typ_1p20V_25C: 232.25 ps (at most 150), u_fit/u_regfile/entry[647]$_DFF_P_/CLK; 8 of 10101 pins over
    FAIL electrical slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_b/_0870_/A2 2.542 ns (at most 2.507), u_bank_b/_0868_/A2 2.542 ns (at most 2.507)
    FAIL electrical slew/shift/slow_1p08V_125C: 2 pins over; worst u_bank_b/_0870_/A2 2.542 ns (at most 2.507), u_bank_b/_0868_/A2 2.542 ns (at most 2.507)

- slack: every setup and ``func`` hold item passes: setup +0.014213 ns slow, +1.663 ns typical, +2.258 ns
  fast; hold +0.144 / +0.087 / +0.051 ns. Open: ``output_hold`` in ``shift`` at ``scan_out[0]`` (from
  ``u_bank_a/gate_error[46]``), -0.020 / -0.040 / -0.042 ns at the slow, typical and fast corners. scan_out[0]
  was one of the nets the sixth pass routed again inside its box (989 um beyond its pins before), and that
  pass's hold repair timed it on its old, longer extracted wire: the likely cause, not traced path by path.
- clocks: port skew passes (0.183 ns slow, 0 of 156); clock slew 232.25 ps at 8 register-file clock pins at
  the typical corner (u_fit/u_regfile/entry[647], below the buf_16 of ``g_entry[11].u_gate``; 0.284 ns at the
  slow corner, under the pass's 0.3 ns rule for routing clock nets again). s8's 573 ps net is gone.
- electrical: 2 slew misses at the slow corner (u_bank_b/_0870_/A2 and _0868_/A2, 2.542 ns against 2.507
  ns, both modes); no capacitance or fanout miss; typical and fast corners pass; ``port_buffers`` passes.
- power 91.76 mW (clock 30.21 mW); IR drop 0.145% VDD, 0.083% VSS; wire length 6.082e6 um; LVS, routing,
  antenna, bench 16 of 16, gatesim 24 of 24, coverage 99.56% lines, mutants 96.7%, rebuilt 4 of 4 pass.

Trial r16h: the same script as an eighth pass on r16f
-----------------------------------------------------

To take up s10's ``scan_out[0]`` hold miss, r16h ran ``flow/eco_detours.tcl`` once more (``FLOW_ECO_PASS=8``,
limit 800 um) on r16f's routed and extracted result. 7 nets still reached more than 800 um (all kept by the
SRAM rule), no skew buffer was needed; the setup repair stopped the session::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fit/u_operand/fma_b\[26\]$_DFF_P_/Q' and net 'rs_width\[26\]' at grid (1638000, 810000): found route to 1 pins, expected 2

``rs_width[26]`` is not among the nets whose guides any pass replaced. Not yet diagnosed; a further pass of
this script on r16f does not run as it stands, so the flow stops at the seventh.
