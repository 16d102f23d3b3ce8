# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r16f (r15's fifth-pass result through the committed flow's sixth and seventh ECO
passes), judged by `signoff` run s10 (`flow/picture.py` on its GDS), Metal2 to Metal5 and the TopMetal1
supply straps: the four accumulation SRAMs across the west column, the result SRAM at the top right, the
table SRAM east of the centre, the notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The latest `signoff`
run is s10, on the final layout of run r16f: r15's fifth-pass result (r12's routed ECO result, commit
57dd48c, RTL f21eaa3, through the second to fifth ECO passes of 6102a65) taken through the sixth and seventh
ECO passes of commit 5c0a582 (`flow/eco_detours.tcl`, `flow/eco_guides.py`). s10 ran every group but DRC in
a checkout with that flow and r16f's views, and ends **SIGNOFF PARTIAL**: 26 groups pass, and slack, clocks,
electrical and record are open, each a row in `signoff/pending` with its figure. DRC ran apart on r16f and
passed (4,894 s), as on r15, r12z, r12y and r12. The committed hand-off views are r16f's, and `rebuilt`
passes.

- s10 on r16f: every setup item passes, +0.014 ns at the slow corner, +1.663 ns typical, +2.258 ns fast;
  every `func` hold item passes (+0.144 / +0.087 / +0.051 ns). Open in `slack`: output hold in `shift` at
  `scan_out[0]`, -0.020 / -0.040 / -0.042 ns at the slow, typical and fast corners. Port skew passes (0.183
  ns slow, 0 of 156). Clock slew 232 ps at 8 register-file clock pins at the typical corner (limit 150 ps).
  2 slew misses at the slow corner (`u_bank_b/_0870_/A2` and `_0868_/A2`, 2.542 ns against 2.507 ns), no
  capacitance or fanout miss, `port_buffers` passes. Bench 16 of 16, coverage, mutants, rtl, equivalence,
  gatesim 24 of 24, LVS, routing, antennas, IR drop (0.145%) and power (91.76 mW) pass.
- What changed from s8 (r15): s8's misses sat on nets that the incremental global routes of the ECO passes
  took far round the register file and the accumulation column (`read_select[259]`: 5,024 um routed for 535
  um of half-perimeter; 1,427 nets reached more than 50 um beyond their pins, `scripts/route_detours.py`).
  The sixth pass clocks first-stage multiplier registers that missed setup one buffer later (they were
  clocked 0.68 ns before their launching registers, with 5 ns to spare after them), routes again the nets
  whose guides reach more than 800 um beyond their pins, and holds their new guides to their pins' box; the
  seventh repeats it and takes the nets whose box overlaps an SRAM round it. Routing 493 nets so (limit
  200 um) did not converge in the detailed router (trials r16a, r16b), nor did boxes across the SRAMs, which
  no signal layer crosses upright (r16c's first two versions) (`runs/r16_detours.rst`).
- Left open: `scan_out[0]`, which the sixth pass routed short after its hold repair had timed the old wire;
  one register-file clock leaf (0.284 ns at the slow corner, under the passes' 0.3 ns rule for routing a
  clock net again); and `u_bank_b/net14972`, whose pins the bank SRAMs part, so that it keeps its global
  route. The root net `clk` was routed short too, and every `clk` arrival moved about 1.1 ns earlier.
- The earlier runs of this series: s9 on r16d (the sixth pass with rerouting off): setup -0.042 ns, misses
  otherwise as s8; s8 on r15: -0.121 ns at 22 endpoints, clock slew 573 ps, 23 slew / 3 capacitance misses;
  s7 on r12z: -0.177 ns, hold -0.194 ns fast, port skew 0.792 ns; s4 on r12 (first pass alone): -0.713 ns
  (`runs/r15_eco_finish.rst`, `runs/r12_eco_passes.rst`).
- Run r17 is `make signoff` in a fresh clone of commit 1365160 with an empty `build/`, the first build of
  the committed flow from synthesis, started on 2026-12-23. Up to the routing stage it repeats r12 figure for
  figure (54,924 cells after synthesis; -0.016 / +0.046 ns after the tree with 743 hold buffers; 198
  overflow markers and -0.580 ns after repair at global route), so its ECO passes start from r12's layout
  (`runs/r17_fresh_build.rst`).
  The first ECO pass gives r12's result again (-0.713 ns, TNS -4.68 ns, hold -0.296 ns, extracted). At the
  time of this commit r17 is in its second pass; the passes take about an hour and a half each, so r17
  reaches sign-off in a later session.
- Since s10 the flow has an eighth ECO pass (`make eco8`), the sixth pass's script with no net routed again
  of its own accord, so that its repair times the wires that the sixth and seventh passes laid after their
  own repair, where `scan_out[0]` and `u_bank_b/net14972` were left. The sixth and seventh passes route a
  clock net again from 0.17 ns of sink slew at the slow corner (0.3 ns before). The RSZ-0074 stop of trial
  r16h came from the guides of `flow/eco_guides.py`: a pin across a global-routing cell edge had its Metal1
  guide in one cell while the router placed it in the other (82 of 82 such pins in a test on 836 nets, 164
  missing-route warnings against none once every cell under a pin has its guide). Trial t8 ran the eighth
  pass's recipe on r17's routed database in place of the seventh pass's result: repair without RSZ-0074 and
  1,394 nets routed again to zero router violations. Its effect on s10's misses, and the new clock rule, have
  not run yet.
- Own checks on r16f's final layout (scripts of the `make` targets run on its folder): scan shift 9 passed
  (seven `clk` chains of 1,422 and one `cmd_clk` chain of 147), fit cluster 27.0% of the core, views check
  passes, port registers within 0.19 ns of the `clk` mean in s10.
- The interface points that no bench case covered are covered: `+test=ecc_queue` fills the ECC event queue
  through faults in the accumulation SRAM models and clears a counter while it drains, and the reset bounds,
  now given in cycles, are run at two other pairs of periods (`runs/interface_cold_reading.rst`).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 5b7a362 with an empty HOME in 756 s
  (6 of 6 groups), on 2026-12-23, beside r17's global routing.

## Targets and results

The column "s10" is the latest `signoff` run, on the final layout of r16f (r15 through the sixth and seventh
ECO passes of commit 5c0a582; checkout with that flow and r16f's views); it ran every group but DRC, which
passed in a run of its own beside it (4,894 s). The column "s8" is the run on r15 (r12 through the ECO
passes 2 to 5 of 6102a65), whose DRC run passed (5,466 s). Figures are at the slow corner (1.08 V, 125 C)
with 5% OCV and 0.25 ns setup uncertainty unless a cell says otherwise (`runs/r16_detours.rst`,
`runs/r15_eco_finish.rst`). The state follows s10.

| target | specification | s10 (r16f, 5c0a582) | s8 (r15, 6102a65) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | met: +0.014 ns (all 20,863 endpoints); +1.663 ns at the typical corner | WNS -0.121 ns, 22 endpoints, 0.978 ns in all (`fma_b` to `u_fit/u_fma/stage1_sum`) | met |
| command link clock | 20 ns | met | met | met |
| hold | 50 ps uncertainty at the fast corner | `func` met: +0.051 ns fast, +0.087 ns typical, +0.144 ns slow; `shift` output hold at `scan_out[0]` -0.042 ns fast, -0.040 typical, -0.020 slow | met: +0.046 ns fast, `shift` as `func` | open |
| wind results bit-exact on a 16-gate workload | bit for bit | bench 16 of 16 (192 result beats), gatesim 24 of 24 on the final netlist | same | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | same RTL | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells, 52,193 logic cells (s10's size item); the synthesis log of r12 and r17 reads 54,924 cells | same | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 51.57% (r12's placement, `make check-floorplan` passes) | same placement | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 27.0% on the final layout | 27.0% | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC; setup met | same | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | same | met |
| electrical | kit limits, 0.75 ns transition in the flow; a buffer at each switching port | 2 slew misses at the slow corner (`u_bank_b/_0870_/A2`, `_0868_/A2`, 2.542 ns against 2.507 ns), no capacitance or fanout miss; every switching port buffered | 23 slew and 3 capacitance misses (worst 4.598 ns on `read_select[259]`, 959 fF) | open |
| clock skew at port registers | near the mean arrival | met: 0.183 ns from the mean at the slow corner (limit 0.5 ns), 0 of 156 over | 0.186 ns | met |
| clock slew at register pins | 150 ps at the typical corner | 232 ps at 8 pins (`u_fit/u_regfile/entry[647]`) | 573 ps at 9 pins | open |
| power on the workload | (no target) | 91.76 mW at the typical corner, 30.2 mW of it in the clock tree | 91.83 mW | recorded |
| static IR drop | at most 3% per rail | 0.145% (1.74 mV, VDD), 0.083% (VSS) | 0.146% | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing in 4,894 s (DRC run beside s10; SRAMs black boxes, density not checked by `signoff`) | the kit's deck finds nothing in 5,466 s | met |
| antennas | none | no net over the ratio | no net over the ratio | met |
| hand-off views | equal to the final layout | committed views are r16f's; `rebuilt` 4 of 4 | r15's | met for r16f |
| figure record | renewed after the closing run | `runs/signoff.csv` still holds s2 | same | open until the closing run |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r16f's final layout, the layout of s10,
run on its folder by the scripts that the `make` targets call (`make xcheck` reads only the RTL, which is
that of f21eaa3, and was last run on it):

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must (RTL f21eaa3) |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 27.0% of the core (limit 40%); its self-test rejects a spread cluster (106%) |
| clock arrival at the port registers | `make port-clocks` | detector 3.008 to 3.187 ns (mean 3.056), result 2.924 to 3.250 ns (mean 3.033), command 1.887 to 1.939 ns; all `clk` registers 2.277 to 3.974 ns (mean 3.058); register file +0.538 ns and execution units -0.451 ns from the mean (flow extraction) |
| hand-off views against the outline, pins and each other | `make check-views` | pass on r16f's views; its self-test rejects each broken copy |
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
| `make eco6`, `make eco7` | the sixth and seventh ECO passes (`flow/eco_detours.tcl`): a register that misses setup, with more than 1 ns to spare after it and 0.3 ns of hold at its data input, clocked one buffer later; nets whose route guides reach more than 800 um beyond their pins routed again with guides held to their pins' box (`flow/eco_guides.py`), in the sixth pass only where that box misses the SRAMs, in the seventh round them; repair as in the fifth |
| `make eco8` | the eighth ECO pass: the sixth pass's script with no net routed again of its own accord, so that its repair times the wires that the sixth and seventh passes laid after their own repair |
| `make signoff` | the flow to GDS through the eight ECO passes and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
