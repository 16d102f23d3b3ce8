r18: release 1.0, the committed flow rebuilt from one fresh clone
=================================================================

Run r18 is ``make signoff`` in a fresh clone of commit 1cf0186 with an empty ``build/`` (a link to an empty
folder), on eight threads. It is the release run of 1.0: the first build of the whole committed flow, all
nine ECO passes included, from one commit. r17n, the layout that s13 and s14 signed off, came from two flow
commits (766844c to the eighth pass, 2e5268e for the ninth); the flow inputs of 2e5268e are those of 1cf0186.

Before its sign-off step the clone was brought up to later commits (ef97ecf at the last), none of which
changes a flow input: they touch the README, ``doc/``, ``runs/`` and ``signoff/pending``. The flow's stages
rerun when the content of their inputs changes, and none did.

Time
----

The flow ran in two spans, since the machine's session ended during the third ECO pass:

- 2026-12-24 11:13 to 16:47: synthesis (3 minutes), floorplan to the tree (30), global routing with repair
  (68), detailed routing (65), the first ECO pass with its extraction and routing (112) and the second (52),
  up to the start of the third pass. Sign-off run s14 on r17n (six threads) shared the machine from 14:12 to
  14:57.
- 2026-12-24 17:07 to 21:06: ``make signoff`` again in the same folder. It extracted the second pass's result
  again (its stamp was written, its third pass's result was not), then ran passes 3 to 9 (3 h 48 min), the
  final stage and GDS (5 minutes) and the views (4 minutes).

The flow thus took about 9 h 30 min on eight threads. The whole ``signoff`` run of ``make signoff``
(``-j 8``) started at 21:07; the release run below ran beside it with six threads from 21:07 to 21:44
(37 min 11 s wall clock, 7.4 GB peak).

Same databases as r17n
----------------------

Every database that r18 wrote has the MD5 of r17n's (the r17 folder, taken on through the ninth pass):

============  ================================  =========================================================
database      MD5 (r17n and r18)                written by r18
============  ================================  =========================================================
route.odb     b3208121ebc0d62057862d19a8bec508  13:59, detailed routing
eco.odb       431a06b28789191d170637c503a14674  15:51, first ECO pass
eco2.odb      b6b9016d222cab4532a4cedb2b41b289  16:43
eco3.odb      0f09a92e13f3d8b382e91b2f1355bdb8  17:52
eco4.odb      e7de55ff06ab16dd335a7023832ac826  18:31
eco5.odb      25415d6f22d0cca46bf7de5a9b900c65  19:15
eco6.odb      6dfa1af7ea062ecfa5970464e22e14f0  19:42
eco7.odb      1f1b411411382bf4a7230e4b31ac3ce7  20:09
eco8.odb      2baabee45d219e8736becb406383eae0  20:33
eco9.odb      9f6706c7e71c1b44c10ede5d8e52b140  20:58
final.odb     9f6706c7e71c1b44c10ede5d8e52b140  21:02
============  ================================  =========================================================

The two final GDS files are 111,936,272 bytes each and differ only in the dates of their library and
structure records: with the date fields of the 265 BGNLIB and BGNSTR records set to zero, both read
23d5af95ffb6084376dee6cc16f79000 (a short Python reading of the GDS records, run on both files). The four
committed hand-off views equal r18's build (``rebuilt`` 4 of 4 in both runs below). Of the views that stay
built, both netlists and both SDC files are the same bytes as r17n's (``cmp``), and the SPEF differs only in
its ``*DATE`` line (the same MD5 without it).

Sign-off of r18
---------------

Two whole runs judged r18, at commit ef97ecf:

- s15: the ``signoff run signoff/popa_fdp.toml -j 8`` inside ``make signoff``, followed by the own checks.
- s16: ``signoff run signoff/popa_fdp.toml --release -j 6 --out <own folder>``, the release bars.

s15 ended ``SIGNOFF PASS popa_fdp: 31 passed; not applicable: frozen, levels, faults`` at 22:29, with every
group as in s16 below; its DRC took 4,915 s, since it ran beside s16 and most of it in one thread, against
1,872 s in s16. Its figures equal s14's but two: branch coverage, 99.26% with every bench against 99.07% by the
design's own bench alone, the figure that a release run counts and that s15 gives in a note as 99.1%, and the
RTL simulation's wall-clock time.

s16's verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 108 s
    PASS  placement    3 of 3 items passed, 160 s
    PASS  crossings    6 of 6 items passed, 300 s
    PASS  grid         7 of 7 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   19 of 19 items passed, 530 s
    PASS  slack        39 of 39 items passed, 534 s
    PASS  corners      12 of 12 items passed, 536 s
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  bench        16 of 16 items passed, 821 s
    PASS  coverage     3 of 3 items passed, 841 s
    PASS  antenna      1 of 1 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 1019 s
    PASS  constrained  19 of 19 items passed, 1019 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  sdc          21 of 21 items passed, 1020 s
    PASS  routing      6 of 6 items passed, 1161 s
    PASS  lvs          11 of 11 items passed, 1585 s
    PASS  macros       11 of 11 items passed, 1654 s
    PASS  power        4 of 4 items passed, 1685 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  gatesim      24 of 24 items passed, 1908 s
    PASS  ir           2 of 2 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  rtl          7 of 7 items passed, 2216 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS popa_fdp: 31 passed; not applicable: frozen, levels, faults

Figures against the README's
----------------------------

The figures of s16's ``report.json`` were compared one by one with those of s14 (the run on r17n that the
README's figures come from): 92 of 93 are equal, the one that differs being the wall-clock time of the RTL
simulation (20.7 s in s14, 26.0 s in s16, with a second run beside it). No figure of the README moved, so none
is corrected; ``runs/signoff.csv`` (s13) stays, and s16's ``record`` item passes against it (18 of 18).

The figures, from s16: setup +0.012908 ns at the slow corner (TNS 0), +1.665 ns typical, +2.260 ns fast; hold
+0.144 / +0.088 / +0.051 ns in ``func`` and ``shift``; 46,333 timed endpoints, 18 exceptions covering 4,858;
clock arrival (mean) ``clk`` 2.896 / 1.848 / 1.252 ns and ``cmd_clk`` 1.818 / 1.315 / 1.007 ns at the slow,
typical and fast corners; IR drop 0.146% (1.75 mV) on VDD; power 91.76 mW on the workload at the typical
corner; 0 router violations, 0 DRC violations; cell area 1,474,518 um2, wire 6,081,759 um; 54,918 cells
after synthesis, 10,101 registers.

Own checks
----------

On r18 at commit ef97ecf, first by hand in its folder from 22:20 while s15's DRC ran, and again in
``make signoff`` after s15, with the same results:

- ``make xcheck``: 8 passed, and the self-test fails as it must.
- ``make scan-check SCAN_DB=build/flow/final.odb``: 9 passed; seven ``clk`` chains of 1,422 flops and one
  ``cmd_clk`` chain of 147, 10,101 scan flops, none off a chain.
- ``make check-floorplan-final``: pass; the fit cluster's box is 27.0% of the core (22,812 cells), and the
  self-test rejects a spread cluster (106.0%).
- ``make port-clocks``: ``build/flow/reports/port_clocks.txt`` is the same file as r17n's (``diff``): detector
  port registers 2.991 to 3.169 ns, result 2.904 to 3.234, command 1.888 to 1.940; SRAM clock pins 2.424 to
  3.398, register file 3.281 to 3.531, execution units 2.587 to 3.171, the rest 2.260 to 3.961.
- ``make check-views``: pass, and its self-test passes.

CI on the release
-----------------

``.ci/run`` in a fresh clone of tag ``v1.0`` (commit c3c6ab5), with an empty HOME: 6 passed, 0 failed, in
669 s (model 17 s, units 237 s, flow through global placement 297 s, floorplan check 9 s, ``signoff --early``
67 s, sign-off source groups 668 s, side by side).

Report excerpts
---------------

From s16's ``report.json`` (items, as the tool wrote them)::

    port_skew/func/slow_1p08V_125C/clk      pass  0.18423 ns (at most 0.5), u_result/res_data[26]$_DFFE_PN0P_/CLK at 3.08, mean 2.896; 0 of 156 port registers over
    port_skew/func/slow_1p08V_125C/cmd_clk  pass  0.030166 ns (at most 0.6), u_link/cmd_tx_data[13]$_SDFFE_PP0P_/CLK at 1.848, mean 1.818; 0 of 102 port registers over
    slew/func/typ_1p20V_25C                 pass  109.15 ps (at most 150), u_fit/u_regfile/entry[775]$_DFF_P_/CLK; 0 of 10101 pins over
    slew/func/slow_1p08V_125C               pass  0 pins over; worst u_fit/u_wind/u_tbl/u_sram/A_DIN[8] 0.561 ns (at most 0.5952)
    drop/VSS                                pass  0.083 % (at most 3), 0.996 mV at clkbuf_8_99_0_clk_regs (750.677, 929.577)

Its figures line::

    figures: bench_workload_start_ns=1.0443e+05 bench_workload_end_ns=6.8326e+05 bench_gate_cycles=1581 synth_cells=54918 die_area_um2=3.6205e+06 core_area_um2=3.5032e+06 cell_area_um2=1.4745e+06 wire_length_um=6.0818e+06 power_mw=91.757 period_ns=7.5 setup_slack_ns=0.012908 hold_slack_ns=0.050861 timed_endpoints=46333 exceptions=18 excepted_endpoints=4858 max_delays_ns=7.5

``make check-floorplan`` on r18's first placement (at commit 8a9d11d) passed with 0 failures; its placement
record ``first_placement.json`` is the same file as r17's (``cmp``).
