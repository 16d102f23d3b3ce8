# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r17 (`make signoff` in a fresh clone of commit 766844c with an empty `build/`,
continued through the ninth ECO pass of 2e5268e), judged by `signoff` run s12 (`flow/picture.py` on its GDS), Metal2 to Metal5 and the TopMetal1 supply
straps: the four accumulation SRAMs across the west column, the result SRAM at the top right, the table SRAM
east of the centre, the notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The latest `signoff`
run is s11, the whole run of `make signoff` in a fresh clone of commit 766844c with an empty `build/` (run
r17: synthesis, floorplan, tree, global and detailed routing, and all eight ECO passes of the committed
flow, on eight threads, 2026-12-23 and 24). It ends **SIGNOFF FAIL** with 26 groups passed: `slack` failed
only because its pending row had nothing left to hold (the row is removed here), `rebuilt` because the
committed views were r16f's (r17's are committed here), and clocks, electrical and record are open, each a
row in `signoff/pending` with its figure (`runs/r17_fresh_build.rst`).

- s11 on r17: every setup and hold item passes in both modes: setup +0.013 ns at the slow corner, +1.665
  ns typical, +2.260 ns fast; hold +0.144 / +0.088 / +0.051 ns. Port skew passes. DRC finds nothing, and
  LVS, routing, antennas, IR drop (0.145%), power (91.77 mW), bench 16 of 16, gatesim 24 of 24, coverage,
  mutants, rtl and equivalence pass. The own checks of `make signoff` pass.
- Open: clock slew 431 ps at 8 register-file clock pins at the typical corner (limit 150 ps), on a leaf
  of `g_entry[0].u_gate` routed 1,288 um for 244 um of half-perimeter, whose guides reach 431 um beyond
  its pins, under the 800 um at which the sixth and seventh passes route a net again; and 2 slew pins at
  the slow corner (`u_bank_b/_0870_/A2`, `_0868_/A2`, 2.541 ns against 2.507 ns) on `u_bank_b/net14972`, a
  net whose pins the bank SRAMs part, routed 4,011 um, which repair on extracted wires finds but does not
  buffer.
- The eighth pass closed what it was written for: the `shift` output hold at `scan_out[0]` (-0.042 ns in
  s10) and setup (-0.074 ns before it on the flow's extraction) pass in s11.
- s12, the `signoff` run of `make signoff` on r17 continued through the ninth ECO pass (`make eco9`,
  `flow/eco_slew.tcl`, commit 2e5268e), passed slack, clocks and electrical at every item: setup +0.013 ns
  at the slow corner, +1.665 typical, +2.260 fast; hold +0.144 / +0.088 / +0.051 ns in both modes; no
  slew, capacitance or fanout miss; no clock pin over the slew limit. Its only failures at the time of this
  commit were the pending rows of clocks and electrical, which had nothing left to hold (removed here), and
  `rebuilt` (2 Liberty entries of the slow model, whose views are committed here). s12 ended SIGNOFF FAIL, 27 passed, failed
  clocks, electrical and rebuilt on those causes alone, DRC passed (4,855 s), and record stays open until `--record` follows a closing run. The ninth pass split 2
  nets round the SRAMs and routed 5 register-file clock leaves again, with no repair after it.
- The earlier runs of this series: s10 on r16f (r15's fifth-pass result through the sixth and seventh
  passes): setup +0.014 ns, `scan_out[0]` shift hold -0.042 ns, clock slew 232 ps, the same 2 slew pins;
  s9 on r16d: setup -0.042 ns; s8 on r15: -0.121 ns at 22 endpoints, clock slew 573 ps, 23 slew / 3
  capacitance misses; s7 on r12z: -0.177 ns; s4 on r12: -0.713 ns (`runs/r16_detours.rst`,
  `runs/r15_eco_finish.rst`, `runs/r12_eco_passes.rst`).
- The interface points that no bench case covered are covered: `+test=ecc_queue` fills the ECC event queue
  through faults in the accumulation SRAM models and clears a counter while it drains, and the reset bounds,
  now given in cycles, are run at two other pairs of periods (`runs/interface_cold_reading.rst`).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 5b7a362 with an empty HOME in 756 s
  (6 of 6 groups), on 2026-12-23, beside r17's global routing.

## Targets and results

The column "s11" is the latest `signoff` run, the whole run of `make signoff` on r17 (a fresh clone of
commit 766844c, empty `build/`), DRC included. The column "s10" is the run on r16f (r15 through the sixth and
seventh ECO passes of commit 5c0a582), whose DRC ran apart (4,894 s). Figures are at the slow corner (1.08 V,
125 C) with 5% OCV and 0.25 ns setup uncertainty unless a cell says otherwise (`runs/r17_fresh_build.rst`,
`runs/r16_detours.rst`). The column "s12" is r17 continued through the ninth ECO pass of commit 2e5268e and signed off again, DRC included (4,855 s); its setup and hold figures equal s11's. The state follows s12.

| target | specification | s12 (r17 through the ninth pass, flow of 2e5268e; s11 where named) | s10 (r16f, 5c0a582) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | met: +0.013 ns; +1.665 ns at the typical corner | met: +0.014 ns | met |
| command link clock | 20 ns | met | met | met |
| hold | 50 ps uncertainty at the fast corner | met in both modes: +0.051 ns fast, +0.088 ns typical, +0.144 ns slow | `func` met; `shift` output hold at `scan_out[0]` -0.042 ns fast | met |
| wind results bit-exact on a 16-gate workload | bit for bit | bench 16 of 16 (192 result beats), gatesim 24 of 24 on the final netlist | same | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | same RTL | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells, 52,193 logic cells (s11's size item); the synthesis log of r17 reads 54,924 cells | same | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 51.57% (r12's placement, `make check-floorplan` passes) | same placement | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 27.0% on the final layout | 27.0% | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC; setup met | same | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | same | met |
| electrical | kit limits, 0.75 ns transition in the flow; a buffer at each switching port | s11: 2 slew misses at the slow corner (`u_bank_b/_0870_/A2`, `_0868_/A2`, 2.541 ns against 2.507 ns); s12 after the ninth pass: no slew, capacitance or fanout miss; every switching port buffered | the same 2 pins at 2.542 ns | met in s12 |
| clock skew at port registers | near the mean arrival | met (port skew item passes) | met: 0.183 ns from the mean, 0 of 156 over | met |
| clock slew at register pins | 150 ps at the typical corner | s11: 431 ps at 8 pins (`u_fit/u_regfile/entry[998]`); s12 after the ninth pass: no pin over | 232 ps at 8 pins | met in s12 |
| power on the workload | (no target) | 91.77 mW at the typical corner, 30.2 mW of it in the clock tree | 91.76 mW | recorded |
| static IR drop | at most 3% per rail | 0.145% (1.74 mV) | 0.145% (VDD), 0.083% (VSS) | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing (SRAMs black boxes, density not checked by `signoff`) | nothing in 4,894 s | met |
| antennas | none | no net over the ratio | no net over the ratio | met |
| hand-off views | equal to the final layout | s12's views committed; `rebuilt` 4 of 4 in a run of that group alone on s12's layout with the views of 8833b5d | r16f's, 4 of 4 | met for r17 |
| figure record | renewed after the closing run | `runs/signoff.csv` still holds s2 | same | open until the closing run |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results of `make signoff` on r17 (s11) where it
runs them, and earlier runs where named:

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must (r17) |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed on r17: seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 27.0% of the core on r17 (limit 40%); its self-test rejects a spread cluster (106%) |
| clock arrival by group | `make port-clocks` | r17 (flow extraction, slow corner): SRAMs 2.424 to 3.398 ns, register file 3.281 to 3.696 ns (+0.655 ns from the mean), execution units 2.587 to 3.171 ns (-0.455 ns), the rest 2.260 to 3.961 ns; port registers as s11's port skew item |
| hand-off views against the outline, pins and each other | `make check-views` | pass on r17's views; its self-test rejects each broken copy |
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
| `make eco9` | the ninth ECO pass (`flow/eco_slew.tcl`): nets that still miss slew on extracted wires are split by a buffer at the SRAM keep-out corner of their shortest way round, and register-file clock leaves over 0.17 ns whose guides reach more than 200 um beyond their pins are routed again inside their pins' box; no repair follows |
| `make signoff` | the flow to GDS through the nine ECO passes and the hand-off views, the whole `signoff` run, then the own checks: `make xcheck`, `make scan-check SCAN_DB=build/flow/final.odb`, `make check-floorplan-final`, `make port-clocks`, `make check-views` |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlists, SPEF, SDC of both modes, pin order of the notch and top edges |
| `make handoff` | copies the LEF, both Liberty models and the pin order into `views/`, the committed hand-off set that the sign-off's `rebuilt` check compares with a fresh build |
| `make views-compare` | port timing of the Liberty models against the final database at both corners (`build/flow/views_compare/table.txt`); `COMPARE_CASES="budgets mean ideal nominal"` splits the differences by cause |
| `make picture` | the routed layout picture |

The test command is `make ci`.
