# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r19 with the tenth ECO pass (final database MD5 5027d262...), drawn by `flow/picture.py`
from its final GDS on 2026-12-27: Metal2 to Metal5 and the TopMetal1 supply straps, the four accumulation SRAMs
across the west column, the result SRAM at the top right, the table SRAM east of the centre, the notch at the lower
right.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`; it changes no flow input or RTL since ef97ecf, the commit its runs were
judged at. Commits after the tag change documents and run records (runs w1 and p6 measured figures for the
documents and changed nothing), and from commit 516aa5b add the tenth ECO pass, whose layout is the one signed off
in Status below; release 1.0 itself is r18's layout with nine ECO passes. The release run, r18, is `make signoff`
in a fresh clone of commit 1cf0186 with an empty `build/` on eight threads, brought up to commit ef97ecf (no flow
input changed) before its sign-off step: synthesis, floorplan, tree, global and detailed routing, the nine ECO
passes, the final database, GDS and hand-off views, the whole `signoff` run, and the own checks
(`runs/r18_release.rst`). Every database it wrote, from the routed one through each ECO pass to `final.odb`, has
the MD5 of r17n's. It was judged twice at commit ef97ecf:

- s15, the `signoff` run inside `make signoff` (eight threads): **SIGNOFF PASS**, 31 groups passed. Its
  figures equal s14's but for branch coverage, 99.26% with every bench against 99.07% by the design's own bench
  alone, which is what a release run counts (s15 gives that figure in a note), and the RTL simulation's time.
- s16, `signoff run signoff/popa_fdp.toml --release` (six threads, beside s15): **SIGNOFF PASS**, 31 groups
  passed, none open or failed; frozen, levels and faults not applicable. Its figures equal s14's, the README's,
  in 92 of 93 entries of its report; the other is the RTL simulation's wall-clock time.

The flow took about 9 h 30 min on eight threads (2026-12-24, in two spans, since the machine's session ended
in the third ECO pass and `make signoff` resumed from its stamps); s16 took 37 minutes.

## Status

The present flow's layout, run r19 with the tenth ECO pass, is **signed off**: s18, `signoff run
signoff/popa_fdp.toml --record -j 12` at commit 0341d79 (flow and views of de4d4d4; final database MD5
5027d262...), ended **SIGNOFF PASS** on 2026-12-27 with 30 groups passed, DRC included (frozen, levels and faults
not applicable; `record` writes `runs/signoff.csv` under `--record` and compares nothing). `signoff/pending` has no
row. s19, `signoff run signoff/popa_fdp.toml --release -j 12` at commit e0bb383 on the same database, ended
**SIGNOFF PASS** with the release bars: 31 groups passed, `record` 18 of 18 against s18's figures; frozen, levels
and faults not applicable. The own checks pass on the same database (Own checks, below).

r19 is `make gds` of commit 054494c from an empty build folder on this machine (eight threads), taken on in its
folder through the tenth ECO pass (`make eco10`, `flow/eco_skew.tcl`) with the flow of de4d4d4
(`runs/r19_host_rebuild.rst`). The flow's databases depend on the host from the second ECO pass on, so the tenth
pass clocks each register under 0.1 ns of slow-corner setup slack one buffer later, judged on the layout in hand:
on r19 it took 62 endpoints and 48 buffers, and slow-corner setup went from +0.013 ns to +0.098 ns.

Open:

- The cause of the host dependence inside the second ECO pass was not traced, and only this machine's host was
  tried: whether the tenth pass closes the builds of other hosts, where the ninth pass left -0.011 ns from
  `g_context[0].u_context/checks[1]` to `following[5]`, has not been run.
- `make signoff` of the present commit from an empty build folder has not been run (the flow takes about 6 h
  10 min to the ninth pass here); r19's folder ran the stages that changed after 054494c (the tenth pass, the
  final stage, GDS and views) from its stamps.
- What the sign-off does not cover is listed in `doc/integration.rst`, Open items: the capture mode is not
  timed, the chip's rules across the outline are not checked, there is no peak current or slow- and
  fast-corner power, and the timing models are optimistic at the inputs (up to 0.49 ns for setup at the slow
  corner), so a chip path with less slack than that is held to the port budgets.

CI (`.ci/run`, which calls `make ci`) passed on a fresh clone of commit e944000 with an empty HOME, in 629 s (6 of
6 groups) on 2026-12-27, as it had on release 1.0 (tag `v1.0`, commit c3c6ab5) in 669 s on 2026-12-24.

## Targets and results

Figures are from s18 on r19 with the tenth ECO pass (`signoff run signoff/popa_fdp.toml --record -j 12` at commit
0341d79, 2026-12-27), at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a
cell says otherwise. `runs/signoff.csv` holds its main figures (commit b8484c6). The latest run, s19 (`--release`
at commit e0bb383, same database), gives the same figures in its report but for branch coverage (99.07% by the
design's own bench, the release count, against 99.26% with every bench) and the RTL simulation's time; its
`record` item matches all 18 of `runs/signoff.csv`. No item of either run failed or is waived: there is no
`signoff/pending` and no `tb/pending`.

| target | specification | result (s18 on r19 with the tenth ECO pass) | state |
|---|---|---|---|
| core clock | 7.5 ns at the slow corner | setup +0.098 ns slow (TNS 0; `head[51]` to `later[2]`), +1.665 ns typical, +2.260 ns fast | met |
| command link clock | 20 ns | met at every corner | met |
| hold | 50 ps uncertainty at the fast corner | +0.051 ns fast, +0.088 ns typical, +0.144 ns slow, in `func` and `shift` | met |
| wind results bit-exact on a 16-gate workload | bit for bit | bench 16 of 16 (192 result beats), gatesim 24 of 24 on the final netlist | met |
| fit-engine cycles per gate | at most 1,800 | 1,581.7 in the bench's workload run (FIT_CYCLES 25,307 over 16 gates, run w1 at commit befe92b, `runs/w1_p6_document_figures.rst`; s18's `gate_cycles` 1581 rounds it down), 1,581.75 on the cycle model's workload (`doc/fit_engine.rst`, Schedule) | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells after synthesis, 52,193 without buffers and ties (size item) | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box (3,620,463 um²), notch 932.16 x 619.92 um, frozen | met |
| utilization at first placement | 50% | 51.57% (`make check-floorplan` on r18's first placement; run p6 at commit befe92b gives the same; r19's routed database equals r18's) | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 27.0% on the final layout (`make check-floorplan-final`) | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC; setup met | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | met |
| electrical | kit limits, 0.75 ns transition in the flow; a buffer at each switching port | no slew, capacitance or fanout miss at any corner; every switching port buffered | met |
| clock skew at port registers | near the mean arrival | port skew item passes: `clk` 0.184 ns, `cmd_clk` 0.030 ns from the mean arrival (limits 0.5 and 0.6 ns), 0 port registers over | met |
| clock slew at register pins | 150 ps at the typical corner | 109 ps at worst, 0 of 10,101 pins over | met |
| power on the workload | (no target) | 91.93 mW at the typical corner, 30.39 mW of it in the clock tree | recorded |
| static IR drop | at most 3% per rail | 0.146% on VDD (1.76 mV), 0.083% on VSS (0.99 mV) | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | met |
| DRC | clean, no waiver | the kit's deck (862 rules) finds nothing (SRAMs black boxes; density is not checked by `signoff`) | met |
| antennas | none | no net over the ratio | met |
| hand-off views | equal to the final layout | renewed for the tenth pass (de4d4d4); `rebuilt` 4 of 4 in s18 | met |
| figure record | renewed after the closing run | renewed by s18 (`runs/signoff.csv`, commit b8484c6) | met |

Clock arrivals by group at the slow corner on the flow's extraction (`make port-clocks` on the final database):
SRAM clock pins 2.424 to 3.398 ns, register file 3.281 to 3.531 ns, execution units 2.586 to 3.171 ns, the rest
2.260 to 3.961 ns; detector port registers 2.991 to 3.169 ns, result 2.904 to 3.234 ns, command 1.883 to 1.935 ns
(`doc/integration.rst`, Clocks). Global routing left 198 overflow markers before repair, which detailed routing
cleared; the router ended with no violation.

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. `make signoff` runs the first five after the
`signoff` run. On r19 with the tenth ECO pass they ran in its folder at commit de4d4d4 on 2026-12-27, and again
after s18 with the same results.

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: seven `clk` chains of 1,422 and one `cmd_clk` chain of 147, 10,101 scan flops, none off a chain |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r18's first placement at commit 8a9d11d, the same record as r17's: utilization 51.57%, cluster box 24.87%) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 27.0% of the core (limit 40%), 22,813 cells; its self-test rejects a spread cluster (106%) |
| clock arrival by group | `make port-clocks` | see Targets and results |
| hand-off views against the outline, pins and each other | `make check-views` | pass on the views of de4d4d4; its self-test rejects each of nine broken copies |
| `accum_bank` equal to its frozen version at every output and SRAM port, across the first-shot change of b652529 (Yosys equivalence by induction) | `make equiv-accum` | 1,242 equivalences proven, only `sum_word` unmatched; the self-test with a wrong select fails (run on b652529) |
| `fit_engine` equal to its version before the per-lane read selects of f21eaa3 | `make equiv-select` | proven (17,741 equivalences when first run at f21eaa3), and proven again at 60e0958 with both sides read from their commits; the self-test leaves 40 unproven and fails |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model (`fp32`, `accum`, `background`, `fit`, `popa_model`) and the cycle model `schedule.py` |
| `tb/` | self-checking top-level testbench (fifteen runs, three of them extra benches in `signoff/popa_fdp.toml`) and the fault probe of the accumulation SRAM models |
| `tests/` | generated test inputs in `tests/cases/` with their generator, unit benches, the four-state reset run and the scan shift check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, driven by `flow/flow.mk`; hand-off views in `flow/views.tcl` |
| `signoff/` | sign-off configuration and the specification's limits; `signoff/pending` lists open items when there are any (none now) |
| `doc/` | specification, interface, arithmetic, front end, fit engine, floorplan, verification, design review, integration notes |
| `views/` | committed hand-off views (LEF, Liberty at the slow and fast corners, pin order), each naming `flow/views.tcl` as its generator |
| `runs/` | table of runs, a record of each run that decided something, the RTL freeze and `signoff.csv` |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, the IHP SG13G2 PDK in `$PDK_ROOT` and the `signoff` command, which is the project's sign-off.
`build/` holds every generated file and is never committed.

| command | what it does |
|---|---|
| `make model` | self-tests of the reference model |
| `make units` | unit benches of the arithmetic, front end, fit engine and control path |
| `make equiv-accum` | equivalence of `accum_bank` with its frozen version (needs the repository's history) |
| `make bench`, `make coverage`, `make mutants` | `signoff` groups lock, design and bench; coverage; mutants |
| `make ci` | the test command of CI: the above, the flow through global placement with its checks, `signoff --early` and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make gds` | the flow up to each stage, from synthesis; a stage reruns when the content of its inputs changes |
| `make eco`, `make eco2`, `make eco3`, `make eco4` | the ECO passes on the routed database, each reading the routed result of the pass before and its extraction (made in a session of its own): the first moves stray port registers onto buffers below the tree net nearest the mean arrival, splits clock drivers with slow register slews, repairs on extracted wires and routes every net again past 200 new or moved cells; the second and third also give the scan ports the shift mode's minimum delays, split clock drivers of more than eight sinks, put early port-register groups behind delay stages, and route only the nets they touch; the fourth leaves the clock tree as routed and repairs data paths only. Each pass's detailed route and antenna rounds run in a session of their own (`flow/eco_route.tcl`) |
| `make eco5` | the last ECO pass (`flow/eco_finish.tcl`) on the fourth pass's extracted wires: a buffer beside each port whose net meets logic, the nets over a slew or capacitance limit routed again, setup and hold repair with 0.05 ns margins, and a delay cell at any hold endpoint that repair leaves |
| `make eco6`, `make eco7` | the sixth and seventh ECO passes (`flow/eco_detours.tcl`): a register that misses setup, with more than 1 ns to spare after it and 0.3 ns of hold at its data input, clocked one buffer later; nets whose route guides reach more than 800 um beyond their pins routed again with guides held to their pins' box (`flow/eco_guides.py`), in the sixth pass only where that box misses the SRAMs, in the seventh round them; repair as in the fifth |
| `make eco8` | the eighth ECO pass: the sixth pass's script with no net routed again of its own accord, so that its repair times the wires that the sixth and seventh passes laid after their own repair |
| `make eco9` | the ninth ECO pass (`flow/eco_slew.tcl`): nets that still miss slew on extracted wires are split by a buffer at the SRAM keep-out corner of their shortest way round, and register-file clock leaves over 0.17 ns whose guides reach more than 200 um beyond their pins are routed again inside their pins' box; no repair follows |
| `make eco10` | the tenth ECO pass (`flow/eco_skew.tcl`): registers with less than 0.1 ns of setup slack at the slow corner, more than 1 ns after them and more than 0.15 ns of hold slack at their data input, are clocked one buf_2 later; hold repair only |
| `make signoff` | the flow to GDS through the ten ECO passes and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
