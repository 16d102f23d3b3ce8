# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r12 (commit 57dd48c, through the ECO stage), judged by `signoff` run s4
(`flow/picture.py` on its GDS), Metal2 to Metal5 and the TopMetal1 supply straps: the four accumulation
SRAMs across the west column, the result SRAM at the top right, the table SRAM east of the centre, the
notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The latest
`signoff` run is s4, on the final layout of run r12: the committed flow of commit 57dd48c (RTL f21eaa3,
flow 24b0a44) with its ECO's detailed route run by `flow/eco_route.tcl` of 23088d7. It reads -0.713 ns
setup at 41 endpoints and -0.385 ns hold at the fast corner. s4 left out the source groups, so the last
whole run is s3, on r12b, the same commit's global routes routed without repair after the tree
(`runs/r12_routed.rst`). Every miss is a row in `signoff/pending` with its figure, and the interface
outcomes that have no bench case are rows there too.

- s4 on r12 (20 groups run, DRC in a run of its own): setup -0.713 ns at 41 endpoints, +1.651 ns at the
  typical corner; hold -0.422 / -0.410 / -0.385 ns at the slow, typical and fast corners from the detector
  inputs; 37 slew, 15 capacitance and 9 fanout misses (the clock nets of 17 and 18 sinks that 9421a56
  removes); detector port skew 0.642 ns; antennas, LVS, routing, IR drop, gatesim and equivalence pass, and
  its DRC run, made on its own, finds nothing.
  Its verdict line reads FAIL only for the gate-cycle goal, whose figure comes from the bench group that the
  run left out.
- s3 ended SIGNOFF FAIL under the pending list of 57dd48c. Slack, clocks and electrical were open. The
  antenna check passed, so its pending row had to go: the repair after detailed routing of flow 24b0a44
  closed that class (124 diodes, no net over the ratio). The committed hand-off views (`rebuilt`) and the
  figure record (`record`) still hold r2 and s2 and were not listed. The pending list now drops the
  antenna row and lists views and record until the closing run. DRC, LVS, IR drop and the 22 other groups
  pass. s4 ran with the new list; the two interface rows were added after it.
- r12: after repair on its global routes -0.580 ns (TNS -25.9 ns), hold -0.386 ns; on its extracted wires
  before the ECO -0.924 ns (TNS -7.0 ns, 72 endpoints), hold -0.756 ns (104 endpoints). The ECO's repair
  reached -0.116 ns and +0.032 ns on its estimates and changed 508 cells, so every net was routed again.
  The global-route stage took 80 minutes, against more than three hours of r9 and r10, whose global-route
  antenna repair is gone from the flow. The ECO's first antenna round stopped the router with DRT-0352
  after the stage's incremental global route; its detailed route and antenna rounds now run in a session
  of their own (commit 23088d7), where r12's ran without that stop (41 antenna nets, then 1, then none).
  After the ECO the worst paths are in the sequencer (13 endpoints, `head[37]` to `read_select[133]`,
  -0.713 ns) and the FMA's first stage (26 endpoints, -0.160 ns).
- The clock tree on extracted wires (r12b) spreads from 3.34 to 5.15 ns at the slow corner, where the
  estimates gave 2.38 to 3.37 ns. Tree nets with pins on both sides of an accumulation SRAM are routed
  round the SRAM column (up to 0.78 ns a net), the gated register-file flops arrive about 1 ns after the
  execution units, and the fanout split left clock nets of 17 sinks. These set the detector port skew
  (0.641 ns against 0.5 ns) and much of the hold and setup misses. Commit 9421a56 repeats the fanout
  split up the tree (trial r12d on r12's placement: no clock net over eight sinks, and -1.272 ns, TNS
  -146.7 ns on global routes before repair against -1.296 ns and -191.2 ns). Moving column buffers to a
  parent in their own strip (trial r12c) cost 0.7 ns and was dropped.
- RTL 73a4a5d registered the write-back decode a stage ahead of the FMA and multiplier outputs, so each
  register-file and scratch clock-gate enable started at a flop (s3's worst path runs from `out_tag[5]`
  through the decode). It was proven equal to 57dd48c and passed the benches. Its first layout, r13, read
  -1.394 ns (TNS -59.3 ns) after repair on its global routes, against -0.580 ns (TNS -25.9 ns) for r12,
  with 515 overflow markers against 198, most of them where the decoded hit vectors carry 160 wires into
  the register file in place of five index bits. Commit 91e6457 takes it out again, so the RTL is that of
  f21eaa3.
- The bench has a fourteenth run, `test=meetings` (an extra bench beside `test=control`), for the outcomes
  of `doc/interface.rst` where two requests meet that no run exercised. All agree with the document. ECC
  queue overflow and events still queued at a counter clear cannot be seen at the ports and stay
  uncovered (`runs/interface_cold_reading.rst`).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 91e6457 with an empty HOME in
  664 s (6 of 6 groups), on 2026-12-22. Later commits change only the flow's ECO stage, which CI does not
  run, and the documents.

## Targets and results

The column "s4" is the latest `signoff` run, on the final layout of run r12: the committed flow of commit
57dd48c (RTL f21eaa3, flow 24b0a44) with its ECO's detailed route run by `flow/eco_route.tcl` of commit
23088d7. s4 ran every layout group, with DRC in a run of its own. It left out the source groups (bench,
coverage, mutants, rtl), which the whole run s3 ran on the same sources, so its verdict line reads FAIL for
the gate-cycle goal alone, whose figure comes from the bench. The column "s3" is that whole run, on r12b,
the same commit's global routes routed without any repair after the tree. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a cell says otherwise
(`runs/r12_routed.rst`). The state follows s4.

| target | specification | s4 (r12, 57dd48c) | s3 (r12b, 57dd48c) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -0.713 ns, 41 of 20,861 endpoints, 4.67 ns in all (sequencer `head[37]` to `read_select[133]`, FMA stage 1); +1.651 ns at the typical corner | -3.654 ns, 1,177 endpoints; +0.646 ns typical | open |
| command link clock | 20 ns | met (no `cmd_clk` endpoint among the misses) | met | met |
| hold | 50 ps uncertainty at the fast corner | -0.385 ns fast (154 endpoints), -0.410 ns typical, -0.422 ns slow, from `det_data[27]` to `u_front/hold_data[27]`; `shift` -0.908 ns slow from `scan_in[5]` | -0.637 ns fast, -0.944 ns slow | open |
| wind results bit-exact on a 16-gate workload | bit for bit | final netlist: gatesim 24 of 24 | 192 of 192 result beats (`test=workload`), gatesim 24 of 24 | met |
| fit-engine cycles per gate | at most 1,800 | same RTL as s3 | 1,581 (`FIGURE gate_cycles`) | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells after synthesis | 54,918 cells, 52,193 logic cells | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 51.57% (r12, `make check-floorplan` passes) | same placement | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 25.4% on the final layout | 25.4% on the final layout | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | same | met in the RTL, timing open |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | 198 overflow markers on global routes, routed on Metal2 to Metal5 with no router violation; grid passes | same | met |
| electrical | kit limits, 0.75 ns transition in the flow | 37 slew, 15 capacitance and 9 fanout misses (clock nets of 17 and 18 sinks, removed by flow commit 9421a56) | 556, 113 and 9 | open |
| clock skew at port registers | near the mean arrival | detector 0.642 ns from the mean (limit 0.5 ns in `signoff`), 82 of 156 port registers over | 0.641 ns | open |
| clock slew at register pins | 150 ps at the typical corner | 534 ps at one register-file pin | 915 ps at six pins | open |
| power on the workload | (no target) | 91.21 mW at the typical corner | 90.05 mW, 29.4 mW of it in the clock tree | recorded |
| static IR drop | at most 3% per rail | 0.146% | 0.145% (1.74 mV) | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing in 4,932 s (SRAMs black boxes, density not checked by `signoff`) | nothing | met |
| antennas | none | no net over the ratio | no net over the ratio | met |
| hand-off views and figure record | equal to the closing run | committed views and `runs/signoff.csv` are still those of r2 and s2 | same | open until the closing run |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r12's final layout (commit 57dd48c), the
layout of s4, run on its folder by the same scripts that the `make` targets call:

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: 10,101 scan flops on seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 25.4% of the core (limit 40%) |
| clock arrival at the port registers | `make port-clocks` | r12's final layout: detector 3.597 to 4.925 ns (mean 4.141), result 4.140 to 4.295 ns, command 1.933 to 1.985 ns; all `clk` registers 3.477 to 5.308 ns (mean 4.270); register file +0.795 ns and execution units -0.463 ns from the mean |
| hand-off views against the outline, pins and each other | `make check-views` | pass on the views built from r12 |
| `accum_bank` equal to its frozen version at every output and SRAM port, across the first-shot change of b652529 (Yosys equivalence by induction) | `make equiv-accum` | 1,242 equivalences proven, only `sum_word` unmatched; the self-test with a wrong select fails (run on b652529) |
| `fit_engine` equal to its version before the per-lane read selects of f21eaa3 | `make equiv-select` | proven (17,741 equivalences when first run at f21eaa3), and proven again at 60e0958 with both sides read from their commits; the self-test leaves 40 unproven and fails |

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
| `make eco` | the ECO stage on the routed database: extraction in a session of its own, stray port registers onto buffers below the tree net nearest the mean arrival, clock drivers with slow register slews split, repair on extracted wires, incremental global route; then, in a session of its own (`flow/eco_route.tcl`), detailed route of the changed nets (of every net past 200 new or moved cells) and antenna rounds |
| `make signoff` | the flow to GDS through the ECO stage and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
