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
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The last whole
`signoff` run is s3 on r12b, a routed layout of commit 57dd48c (RTL f21eaa3, flow 24b0a44) that had
the tree stage's repair but no repair on global routes and no ECO (`runs/r12_routed.rst`). The run r12 of
the committed flow at the same commit went through routing, its ECO stage and the final stage with no
router violation and no antenna net, and reads -0.713 ns (TNS -4.7 ns, 41 endpoints) and hold -0.296 ns
on the flow's own extraction at the slow corner. A `signoff` run of it without DRC and the source groups,
s4, confirms the slack (41 endpoints) and reads hold -0.422 ns slow and -0.385 ns fast, with slack,
clocks, electrical, views and record open (see below).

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
  pass; no run has been made with the new list.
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

The column "s3" is the last whole `signoff` run, on r12b (commit 57dd48c), a routed layout without repair on
global routes or ECO, at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a
cell says otherwise. The column "r12" gives the committed flow of the same commit on its own global routes
and extraction, and the `signoff` run s4 of its final layout, which left out DRC (run on its own) and the
source groups that s3 ran on the same sources (`runs/r12_routed.rst`). The state follows s3 and s4.

| target | specification | s3 (r12b, 57dd48c) | r12 (57dd48c, flow 24b0a44) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -3.654 ns, 1,177 of 20,861 endpoints (write decode into register-file entries); +0.646 ns at the typical corner | -1.296 ns on global routes before repair, -0.580 ns (TNS -25.9 ns) after, -0.924 ns (TNS -7.0 ns) extracted before the ECO, -0.713 ns (TNS -4.7 ns, 41 endpoints) on the final layout | open |
| command link clock | 20 ns | met (no `cmd_clk` endpoint among the misses) | met | met |
| hold at the fast corner | 50 ps uncertainty | -0.637 ns fast, -0.944 ns slow (`u_bank_b/rd_stage_data[22]` to `sum_data[22]`) | -0.386 ns after repair on global routes, -0.756 ns extracted before the ECO, -0.296 ns (TNS -17.1 ns) on the final layout; s4: -0.422 ns slow, -0.385 ns fast (154 endpoints, detector inputs) | open |
| wind results bit-exact on a 16-gate workload | bit for bit | 192 of 192 result beats (`test=workload`), also on the final netlist (gatesim 24 of 24) | same RTL | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | same RTL | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells after synthesis, 52,193 logic cells | 54,924 cells, 10,101 flops after synthesis | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | (r12's placement) | 51.57% | met, `make check-floorplan` passes |
| fit-cluster bounding box | at most 40% of the core | (r12's placement) | 24.87% at first placement | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | same | met in the RTL, timing open |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5, no router violation; grid passes | 198 overflow markers on global routes, routed with no violation | met |
| clock skew at port registers | near the mean arrival | detector 0.641 ns from the mean (limit 0.5 ns in `signoff`), 82 of 156 port registers over | s4: 0.642 ns, 82 over, after the ECO moved 32 port registers | open |
| power on the workload | (no target) | 90.05 mW at the typical corner, 29.4 mW of it in the clock tree | s4: 91.21 mW | recorded |
| static IR drop | at most 3% per rail | 0.145% (1.74 mV) | s4: 0.146% | met |
| LVS | clean | every pin and port on its net (the SRAMs are the kit's black boxes) | s4: pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing (SRAMs black boxes, density not checked by `signoff`) | s4's DRC run: the kit's deck finds nothing (4,932 s) | met |
| antennas | none | no net over the ratio (124 diodes after detailed routing) | s4: pass | met |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r12b (commit 57dd48c), the layout of s3,
run on its folder by the same scripts that the `make` targets call:

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: 10,101 scan flops on seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 25.4% of the core (limit 40%) |
| clock arrival at the port registers | `make port-clocks` | detector 3.453 to 4.775 ns (mean 3.546), result 3.998 to 4.163 ns, command 1.936 to 1.980 ns; all `clk` registers 3.338 to 5.145 ns (mean 4.126); by group in `runs/r12_routed.rst` |
| hand-off views against the outline, pins and each other | `make check-views` | pass on the views built from r12b |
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
