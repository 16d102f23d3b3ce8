# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r15 (r12's routed result through the committed flow's ECO passes 2 to 5, commit
6102a65), judged by `signoff` run s8 (`flow/picture.py` on its GDS), Metal2 to Metal5 and the TopMetal1
supply straps: the four accumulation SRAMs across the west column, the result SRAM at the top right, the
table SRAM east of the centre, the notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The latest
`signoff` run is s8, on the final layout of run r15: r12's routed ECO result (commit 57dd48c, RTL f21eaa3,
which the committed flow's first ECO pass reproduces) taken through the second to fifth ECO passes of the
committed flow of 6102a65 (`runs/r15_eco_finish.rst`). s8 ran every group but DRC in a checkout of 6102a65
with r15's views, and ends **SIGNOFF PARTIAL**: 26 groups pass, and slack, clocks, electrical and record
are open, each a row in `signoff/pending` with its figure. DRC ran on its own and passed. The committed
hand-off views are r15's, and `rebuilt` passes.

- s8 on r15: setup -0.121 ns at 22 endpoints (0.978 ns in all), all in the multiplier's first stage
  (`u_fit/u_operand/fma_b[26]` to `u_fit/u_fma/stage1_sum[14]`), +1.577 ns at the typical corner. Every hold
  item passes: +0.145 / +0.088 / +0.046 ns at the slow, typical and fast corners, `shift` as `func`. Port
  skew passes at every corner (0.186 ns at the slow corner, 0 of 156 port registers over 0.5 ns). Clock slew
  573 ps at 9 register clock pins at the typical corner (limit 150 ps). 23 slew and 3 capacitance misses at
  the slow corner, no fanout miss, and `port_buffers` passes. Bench 16 of 16, coverage, mutants, rtl,
  equivalence, gatesim 24 of 24, LVS, routing, antennas, IR drop (0.146%) and power (91.83 mW) pass.
- What changed from s7 (r12z): the port-register groups per interface of 8b48958 took the third pass to
  -0.130 ns and +0.024 ns on the flow's extraction, where the mixed group of r12y had left -0.428 ns and
  -0.675 ns; s7's port skew (0.792 ns) and its hold misses are gone. The fifth pass (`flow/eco_finish.tcl`)
  buffers the 19 ports that s7 listed and the SRAM pins over their limits (`A_DIN[25]`, worst slew miss since
  r2, and `A_DOUT[8]`), routes the violating nets again, and repairs setup and hold with 0.05 ns margins.
- The remaining electrical misses sit on a few nets that global routing takes round the register file and
  the accumulation column at five to fourteen times their half-perimeter (`read_select[259]`: 5,029 um
  routed for 532 um). Routed again alone in the fifth pass they come back the same (trial r12z5), and no
  repair sees them, since its wire estimate follows the Steiner tree. The setup misses are paths that the
  fifth pass repaired to +0.028 ns on estimated wires; the resized cells' nets were routed again and came
  back longer. A pass times its new nets without wires, since OpenROAD 26Q2 does not estimate nets in a
  session whose other nets come from a SPEF (EST-0104).
- The earlier runs of this series: s7 on r12z (four passes of 85b5627): -0.177 ns at 28 endpoints, hold
  -0.194 ns fast, port skew 0.792 ns, clock slew 943 ps, 40 slew / 16 capacitance misses, 19 ports without a
  buffer; s6 on r12y: -0.427 ns, hold -0.675 ns; s5 on r12x: -0.562 ns; s4 on r12 (first pass alone):
  -0.713 ns, hold -0.385 ns fast and -0.908 ns in `shift`, port skew 0.642 ns (`runs/r12_eco_passes.rst`).
- r14, the flow of 0d27452 (the tree stage's fanout split repeated up the tree), read -2.460 ns after repair
  on its global routes against r12's -0.580 ns and was stopped; dc5c90e puts the tree stage back to r12's.
  With those scripts the first ECO pass on r12's routed database wrote r12's placed database byte for byte in
  DEF; the stages before it were not rerun.
- DRC: the DRC group passed on r15's final layout in a run of its own beside s8 (5,466 s), as on r12z
  (6,022 s), r12y (6,296 s) and r12 (4,932 s).
- Own checks on r15's final layout (scripts of the `make` targets run on its folder): scan shift 9 passed
  (seven `clk` chains of 1,422 and one `cmd_clk` chain of 147), fit cluster 27.0% of the core, views check
  passes, port registers within 0.20 ns of the `clk` mean (`make port-clocks`).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 3a7c81e with an empty HOME in
  589 s (6 of 6 groups), on 2026-12-23, beside the DRC run of r15.

## Targets and results

The column "s8" is the latest `signoff` run, on the final layout of r15 (r12 through the committed flow's
ECO passes 2 to 5; checkout 6102a65 with r15's views); it ran every group but DRC, which passed in a run of
its own beside it (5,466 s). The column "s7" is the
run on r12z (r12 through the four passes of 85b5627), whose DRC run passed. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a cell says otherwise
(`runs/r15_eco_finish.rst`, `runs/r12_eco_passes.rst`). The state follows s8.

| target | specification | s8 (r15, 6102a65) | s7 (r12z, 85b5627) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -0.121 ns, 22 of 20,863 endpoints, 0.978 ns in all (`fma_b` to `u_fit/u_fma/stage1_sum`); +1.577 ns at the typical corner | -0.177 ns, 28 endpoints, 1.48 ns (`res_ready` to the result registers); +1.213 ns typical | open |
| command link clock | 20 ns | met (no `cmd_clk` endpoint among the misses) | met | met |
| hold | 50 ps uncertainty at the fast corner | met: +0.046 ns fast, +0.088 ns typical, +0.145 ns slow; `shift` as `func` | -0.194 ns fast (2 endpoints), -0.028 ns slow | met |
| wind results bit-exact on a 16-gate workload | bit for bit | bench 16 of 16 (192 result beats), gatesim 24 of 24 on the final netlist | same | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | same RTL | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells after synthesis, 52,193 logic cells | same | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 51.57% (r12's placement, `make check-floorplan` passes) | same placement | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 27.0% on the final layout | 30.9% on the final layout | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | same | met in the RTL, timing open |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | same | met |
| electrical | kit limits, 0.75 ns transition in the flow; a buffer at each switching port | 23 slew and 3 capacitance misses, no fanout miss (worst `u_fit/u_regfile/_9322_/A1` 4.598 ns on `read_select[259]`, 959 fF); every switching port buffered | 40 and 16 (worst SRAM `A_DIN[25]` 4.80 ns); 19 ports without a buffer | open |
| clock skew at port registers | near the mean arrival | met: 0.186 ns from the mean at the slow corner (limit 0.5 ns), 0 of 156 over | 0.792 ns, 8 over | met |
| clock slew at register pins | 150 ps at the typical corner | 573 ps at 9 pins (`u_fit/u_regfile/entry[416]`) | 943 ps at 13 pins | open |
| power on the workload | (no target) | 91.83 mW at the typical corner, 30.2 mW of it in the clock tree | 92.14 mW | recorded |
| static IR drop | at most 3% per rail | 0.146% (1.75 mV, VDD), 0.083% (VSS) | 0.149% | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing in 5,466 s (DRC run beside s8; SRAMs black boxes, density not checked by `signoff`) | the kit's deck finds nothing in 6,022 s | met |
| antennas | none | no net over the ratio | no net over the ratio | met |
| hand-off views | equal to the final layout | committed views are r15's; `rebuilt` 4 of 4 | r12z's | met for r15 |
| figure record | renewed after the closing run | `runs/signoff.csv` still holds s2 | same | open until the closing run |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r15's final layout, the layout of s8,
run on its folder by the scripts that the `make` targets call (`make xcheck` reads only the RTL, which is
that of f21eaa3, and was last run on it):

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must (RTL f21eaa3) |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 27.0% of the core (limit 40%); its self-test rejects a spread cluster (106%) |
| clock arrival at the port registers | `make port-clocks` | detector 4.144 to 4.323 ns (mean 4.192), result 4.068 to 4.392 ns (mean 4.173), command 1.924 to 1.976 ns; all `clk` registers 3.413 to 5.126 ns (mean 4.196); register file +0.712 ns and execution units -0.454 ns from the mean |
| hand-off views against the outline, pins and each other | `make check-views` | pass on r15's views; its self-test rejects each broken copy |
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
| `make eco`, `make eco2`, `make eco3`, `make eco4` | the ECO passes on the routed database, each reading the routed result of the pass before and its extraction (made in a session of its own): the first moves stray port registers onto buffers below the tree net nearest the mean arrival, splits clock drivers with slow register slews, repairs on extracted wires and routes every net again past 200 new or moved cells; the second and third also give the scan ports the shift mode's minimum delays, split clock drivers of more than eight sinks, put early port-register groups behind delay stages, and route only the nets they touch; the fourth leaves the clock tree as routed and repairs data paths only. Each pass's detailed route and antenna rounds run in a session of their own (`flow/eco_route.tcl`) |
| `make eco5` | the last ECO pass (`flow/eco_finish.tcl`) on the fourth pass's extracted wires: a buffer beside each port whose net meets logic, the nets over a slew or capacitance limit routed again, setup and hold repair with 0.05 ns margins, and a delay cell at any hold endpoint that repair leaves |
| `make signoff` | the flow to GDS through the five ECO passes and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
