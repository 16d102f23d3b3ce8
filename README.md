# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The routed design of run r2 (`make picture`), Metal2 to Metal5 and the TopMetal1 supply straps: the SRAM
column on the west side, the result SRAM at the top right, the notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for (`runs/rtl_freeze.rst`). The last whole `signoff` run is s2, on the routed layout
r2 of commit fe37d38 (`runs/s2_signoff.rst`), and the figures in the tables below come from it unless a
row names another run.

- The whole `signoff` run on r2 ends SIGNOFF OPEN: 25 checks pass, 4 are open (antenna, slack, clocks,
  electrical), each a row in `signoff/pending`. No later layout has reached a whole `signoff` run.
- Closed on r2: the full-size RTL passes its thirteen bench runs (twelve in the `bench` check, `test=control`
  as an extra bench for coverage and mutants), coverage and mutants; gate-level simulation of the
  synthesized and the final netlist, equivalence, the RTL proof, structure, crossings, placement, macros,
  the power grid, routing, power, IR drop, DRC, LVS, parasitics, corners and every constraint check pass, in
  both modes. The own checks pass on r2: four-state reset run, scan shift through all eight chains of the
  final netlist, floorplan targets, port-register clocks, hand-off views.
- Open: setup and hold slack, clock slew and port-register skew, slew, capacitance and the `cmd_clk` tree's
  fanout, and antenna nets on r2.
- RTL (commit b652529): `accum_bank` takes the first shot's zero base into `sum_word` a cycle earlier, so the
  pixel adders start at a register. The path from `sum_first` through a 0.5 pF select tree to
  `u_bank_b/px_data[46]` had missed setup by 2.25 ns on r5's wires and by 0.93 ns after the ECO's repair.
  `make equiv-accum` proves the module equal to the frozen one at every output and SRAM port, and the
  bench, coverage and mutants pass. With it, setup on the global routes of run r8 reads -1.58 ns, against
  -3.94 ns in r7c with the same flow and the old RTL.
- Congestion: runs r7a to r7c (`runs/r7_placement_passes.rst`) isolated the cause of the higher overflow of
  r5 and r6. Tie cells shared in the fit fence doubled the global-route overflow (488 and 492 markers
  against 222 and 285 with a tie a flop), and the second, routability-driven placement did not lower it. The
  flow keeps a tie a flop and one placement pass (217 markers in r8, 174 in r2, which had no split gates).
- Flow changes of this round: `scan_mode` is repaired like any net (its 384 clock-gate loads had no
  buffer); the ECO stage moves stray port registers below the tree net that brings them to the mean
  arrival (`flow/port_leaves.tcl`), splits clock drivers whose registers see over 0.15 ns of slew, and
  routes every net again from the global routes when more than 200 cells are new or moved; incremental
  global routes keep `-allow_congestion` with ten rounds, since each `global_route` call resets the router's
  settings and the calls had spent 50 rounds on old overflow.
- RTL (commit f21eaa3): the register-file read selects have one register per byte lane, so that each
  drives eight AND inputs rather than 32 across the register file (s2: `read_select[154]` drove 824 fF
  against 300 fF, and its path to `fma_a[22]` missed by 2.318 ns). `make equiv-select` proves `fit_engine`
  equal to the version before at every output, SRAM port and clock-gate enable, with the SRAM wrapper and
  clock gates cut out; the fit unit bench and the sign-off bench pass (`runs/rtl_freeze.rst`).
- Runs r8 and r5e4 of the last round ended, unfinished, with the machine they ran on, and their build folder
  went with it: neither reached a result beyond the figures in `runs/runs.csv`, and neither was judged by
  `signoff`.
- Runs r9 and r10 (`runs/r9_r10_read_select.rst`), neither judged by `signoff`, both stopped in their
  global-route stage's antenna repair, which rerouted its 95 diodes for 2.5 hours on one thread without
  output:
  - r9, the committed flow of 8467c13 from synthesis on the new machine. It repeats r8 figure for figure
    (54,978 cells after synthesis, -0.035 ns and +0.048 ns after the tree, 217 overflow markers,
    -1.578 ns before and -2.629 ns, TNS -152.1 ns, after repair on the global routes), so the flow
    repeats exactly.
  - r10, the same flow on the RTL of f21eaa3: 205 markers, -3.075 ns before and -3.291 ns, TNS -92.7 ns,
    after repair. The operand stage limits it again after repair (`read_select[73]` to `mul_b[11]`, 67
    endpoints), since a byte lane of one register-file entry still spans a long wire. Before repair both
    runs are limited by the clock-gate enables, whose gate clock arrived 1.3 ns before the launching
    register's in r10.
- Flow changes of commit 24b0a44: the clock gates hang on the register tree one level above its leaves
  (trial r10y on r10's placement: -2.165 ns and TNS -179.6 ns before repair on the global routes, against
  -2.479 ns and -693.4 ns), and antennas are repaired after detailed routing only. No run of the whole
  flow with these changes has finished. Run r11 (this flow from r10's placement) reads 198 overflow markers
  and -1.296 ns, TNS -191.2 ns, on its global routes before repair, against -3.075 ns and -1,261 ns for r10
  and -1.578 ns for r9 at the same point; its repair was running when this round ended.
- `doc/interface.rst` states the outcome of every place where two requests meet that a cold reading of
  it found open (`runs/interface_cold_reading.rst`); seven of those outcomes have no bench case yet.
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 3265bfb with an empty HOME in
  491 s, on 2026-12-22.

## Targets and results

The column "s2" is the last whole `signoff` run, on the routed layout r2 of commit fe37d38, at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. The column "flow" gives the latest flow runs on
their own global routes, which no `signoff` run has judged: r10 (commit f21eaa3, the RTL with per-lane read
selects) and r11 (the flow of commit 24b0a44 on r10's placement), both stopped before detailed routing
(`runs/r9_r10_read_select.rst`). The state follows s2.

| target | specification | s2 (r2, fe37d38) | flow (r10 f21eaa3, r11 24b0a44) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -2.318 ns, 539 of 19,612 endpoints (operand select, bank B pixel path, register-file clock gates) | r10: -0.016 ns after the tree, -3.291 ns (TNS -92.7 ns) after repair on the global routes, operand stage limiting; r11: -1.296 ns (TNS -191.2 ns) on the global routes before repair | open |
| command link clock | 20 ns | worst `cmd_clk` setup slack +6.64 ns | not reported apart | met |
| hold at the fast corner | 50 ps uncertainty | -0.444 ns at the fast corner, -0.562 ns at the slow corner (detector input registers on a late leaf) | r10: +0.045 ns after the tree, -0.355 ns after repair on the global routes; r11: -0.843 ns before repair | open |
| wind results bit-exact on a 16-gate workload | bit for bit | 192 of 192 result beats, 3 measurements (`test=workload`), also on the final netlist (gatesim) | bench 16 of 16 on the RTL of b652529 | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | 1,581 on the RTL of b652529 | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,940 cells after synthesis, 51,748 logic cells without buffers and ties | 54,924 cells and 10,101 flops after synthesis (r10, f21eaa3) | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 50.1% (p6) | 51.6% (r10, 480 select flops more in the frozen outline) | met, `make check-floorplan` passes |
| fit-cluster bounding box | at most 40% of the core | 24.9% at first placement (p6), 24.6% on the final layout | 24.9% at first placement (r10) | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified (`scripts/check_floorplan.py`, `make views`) | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | same | met in the RTL, timing open |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | global route overflow 205 markers (r10), 198 (r11), not routed | met on r2 |
| clock skew at port registers | near the mean arrival | detector registers up to 0.77 ns late (limit 0.5 ns in `signoff`) | not measured on r10 or r11 (no routed layout) | open |
| power on the workload | (no target) | 86.6 mW at the typical corner, 7.5 ns | not measured | recorded |
| static IR drop | at most 3% per rail | 0.12% on VDD, 0.16% on VSS, fed over the 23 TopMetal1 straps of each rail at the workload's power | not measured | met |
| LVS | clean | every pin and port on its net (the SRAMs are the kit's black boxes) | not run | met |
| DRC | clean, no waiver | the kit's deck finds nothing in the GDS (the SRAMs are the kit's black boxes; density not checked by `signoff`) | not run | met |
| antennas | none | 14 nets over the ratio of 200 (up to 285) after detailed routing | not routed; the flow now repairs after detailed routing only | open |

![r10 placed](doc/r10_place.png)

Run r10 after placement (`make place-picture` on its `place.odb`, commit f21eaa3). Neither r10 nor r11 was
routed.

![r5 routed](doc/r5_route.png)

Run r5 after detailed routing, before the ECO stage (`flow/route_picture.tcl` on its `route.odb`). It has
no GDS: the ECO stage on it was stopped in its detailed route.

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r2 at commit fe37d38:

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed (also on the RTL of b652529) |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: 9,621 scan flops on chains of 1,353 or 1,354 (`clk`) and 147 (`cmd_clk`) flops |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (also on r8's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 24.6% of the core on r2 (limit 40%) |
| clock arrival at the port registers | `make port-clocks` | detector 3.39 to 4.14 ns, result 3.56 to 3.79 ns, command 2.07 to 2.12 ns; all `clk` registers 2.80 to 4.26 ns (mean 3.41) |
| hand-off views against the outline, pins and each other | `make check-views` | pass |
| `accum_bank` equal to its frozen version at every output and SRAM port, across the first-shot change of b652529 (Yosys equivalence by induction) | `make equiv-accum` | 1,242 equivalences proven, only `sum_word` unmatched; the self-test with a wrong select fails (run on b652529) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model (`fp32`, `accum`, `background`, `fit`, `popa_model`) and the cycle model `schedule.py` |
| `tb/` | self-checking top-level testbench (thirteen runs, one of them an extra bench in `signoff/popa_fdp.toml`) |
| `tests/` | generated test inputs in `tests/cases/` with their generator, unit benches, the four-state reset run and the scan shift check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, driven by `flow/flow.mk`; hand-off views in `flow/views.tcl` |
| `signoff/` | sign-off configuration, the specification's limits and `signoff/pending` |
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
| `make eco` | the ECO stage on the routed database: extraction in a session of its own, stray port registers onto buffers below the tree net nearest the mean arrival, clock drivers with slow register slews split, repair on extracted wires, incremental global route, detailed route of the changed nets (of every net past 200 new or moved cells), antenna rounds |
| `make signoff` | the flow to GDS through the ECO stage and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
