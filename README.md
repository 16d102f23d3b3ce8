# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Routed layout](doc/layout.png)

The final layout of run r12z (r12's routed result through the committed flow's four ECO passes), judged by
`signoff` run s7 (`flow/picture.py` on its GDS), Metal2 to Metal5 and the TopMetal1 supply straps: the four
accumulation SRAMs across the west column, the result SRAM at the top right, the table SRAM east of the
centre, the notch at the lower right.

## Status

The design is **not signed off**. The outline is frozen, and the RTL is frozen apart from two changes that
layout reports called for, a third having been taken out again (`runs/rtl_freeze.rst`). The latest
`signoff` run is s7, on the final layout of run r12z: r12's routed ECO result (commit 57dd48c, RTL f21eaa3,
which the committed flow's first ECO pass reproduces) taken through the second, third and fourth ECO passes
of the committed flow (commits 55f04b2 to 85b5627; `runs/r12_eco_passes.rst`). s7 ran every group but DRC,
which ran on its own and passed, in a checkout of 6f98fa2, and ends **SIGNOFF PARTIAL**: 26 groups pass,
and slack, clocks, electrical and record are open, each a row in `signoff/pending` with its figure. The
committed hand-off views are r12z's, and `rebuilt` passes.

- s7 on r12z: setup -0.177 ns at 28 endpoints (1.48 ns in all), all from the input `res_ready` to the result
  registers `res_data` and `skid_data`, whose data inputs got hold buffers in the fourth pass; +1.213 ns at
  the typical corner. Hold -0.028 / -0.147 / -0.194 ns at the slow, typical and fast corners at a register-file
  scan input (`entry[173]` to `entry[973]`), and at the fast corner also -0.033 ns from `det_last` to
  `u_front/beat_index[8]`, whose clock comes through the mixed buffer below; `shift` as `func`, no scan-port
  miss. Port skew
  0.792 ns at the result registers (8 of 156 over 0.5 ns) and clock slew 943 ps at 13 register clock pins at
  the typical corner, both behind a port-register buffer that the third pass placed. 40 slew and 16
  capacitance misses at the slow corner, no fanout miss, and 19 ports that meet logic with no buffer between
  (`port_buffers`: `scan_out[3..5]`, `det_data[17]`, `det_data[18]` and 14 more; 23 in s4). The flow never
  runs `buffer_ports`: the floorplan stage removes the synthesis buffers, and repair adds buffers at some
  ports only, so the placement stage needs port buffers and a whole run. Bench 16 of 16, coverage, mutants, rtl,
  equivalence, gatesim 24 of 24, LVS, routing, antennas, IR drop (0.149%) and power (92.14 mW) pass.
- The earlier runs of this series: s6 on r12y (third pass): setup -0.427 ns at 23 endpoints, hold -0.675 ns
  slow into the port registers the pass moved, port skew 0.781 ns, 77 slew misses; s5 on r12x (second pass):
  -0.562 ns at 47 endpoints, hold -0.296 ns fast at 156, port skew 0.583 ns; s4 on r12's final layout (first
  pass alone): -0.713 ns at 41 endpoints, hold -0.385 ns fast at 154 and -0.908 ns in `shift`, port skew
  0.642 ns (82 over), 37 slew, 15 capacitance and 9 fanout misses.
- What the later passes do: each reads the routed result of the pass before and its extraction, and routes
  only the nets it touches (917, 707, 330) to 0 router violations. The second and third give the scan ports
  the shift mode's minimum delays for hold repair (the `shift` misses are gone), split clock drivers of more
  than eight sinks (the fanout misses are gone) and put early port-register groups behind delay stages; the
  fourth leaves the tree as routed. A pass times its new nets without wires, since OpenROAD 26Q2 does not
  estimate nets in a session whose other nets come from a SPEF (EST-0104). On the extracted wires the clock
  edits arrive later than the pass assumed, which left hold misses into moved port registers after the
  third pass, the port skew and clock slew of s6 and s7, and register-file nets with hold buffers routed
  round the register file's rows.
- s7's worst clock slew and port skew sit on one buffer of the third pass that drives six result registers
  and two detector registers 900 um apart: the pass grouped the strays of both interfaces together. Commit
  8b48958 groups each interface apart; the passes with the fix (run r15, from r12's routed ECO result)
  had not ended when these figures were written, so the committed flow of 8b48958 is not the one that made
  r12z (85b5627).
- The worst slew miss is the same in every run since r2: bank B's even SRAM `A_DIN[25]` (4.80 ns against
  0.595 ns), whose driver stands south of bank A's odd SRAM while the pin faces north on the next SRAM, so
  its 0.96 pF of wire runs round the SRAM column. No repair on estimated or extracted wires sees the detour;
  the cause is the placement of bank B's write-data drivers.
- On r12z the flow's own final report reads -0.505 ns setup, where s7 reads -0.177 ns: the misses are
  input-port paths, whose budgets count from the mean clock arrival, and the flow times both corners in
  one session while `signoff` times one corner a run. On the earlier layouts, whose worst paths were inside
  the block, the two agreed.
- r14, the committed flow of 0d27452 (the tree stage's fanout split repeated up the tree, 9421a56), read
  -2.460 ns (TNS -549 ns) after repair on its global routes, against r12's -0.580 ns, and was stopped;
  commit dc5c90e puts the tree stage back to r12's. With the scripts of dc5c90e the first ECO pass on
  r12's routed database wrote the same placed database as r12's, byte for byte in DEF, so the committed
  flow reaches r12's routed ECO result from its stages' inputs (the stages before it were not rerun).
- DRC: the DRC group passed on r12z's final layout in a run of its own beside s7 (6,022 s), as on r12's
  (4,932 s) and r12y's (6,296 s).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit 7205f15 with an empty HOME in
  1,002 s (6 of 6 groups), on 2026-12-23, while flow and DRC runs shared the machine (739 s at 1a15388).

## Targets and results

The column "s7" is the latest `signoff` run, on the final layout of r12z (r12 through the committed flow's
four ECO passes; checkout 6f98fa2); it ran every group but DRC. The column "s4" is the run on r12's final
layout, the first ECO pass alone (commit 57dd48c), whose DRC run passed. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty unless a cell says otherwise
(`runs/r12_eco_passes.rst`, `runs/r12_routed.rst`). The state follows s7.

| target | specification | s7 (r12z) | s4 (r12, 57dd48c) | state |
|---|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -0.177 ns, 28 of 20,863 endpoints, 1.48 ns in all (`res_ready` to the result registers); +1.213 ns at the typical corner | -0.713 ns, 41 endpoints, 4.67 ns; +1.651 ns typical | open |
| command link clock | 20 ns | met (no `cmd_clk` endpoint among the misses) | met | met |
| hold | 50 ps uncertainty at the fast corner | -0.194 ns fast (2 endpoints: a register-file scan input, and `det_last` to `u_front/beat_index[8]` at -0.033 ns), -0.147 ns typical, -0.028 ns slow (1 endpoint); `shift` as `func`, no scan-port miss | -0.385 ns fast (154 endpoints), -0.422 ns slow; `shift` -0.908 ns from `scan_in[5]` | open |
| wind results bit-exact on a 16-gate workload | bit for bit | bench 16 of 16 (192 result beats), gatesim 24 of 24 on the final netlist | gatesim 24 of 24 | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | same RTL | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,918 cells after synthesis, 52,193 logic cells | same | within the bound, above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um, frozen | same | met |
| utilization at first placement | 50% | 51.57% (r12's placement, `make check-floorplan` passes) | same placement | met |
| fit-cluster bounding box | at most 40% of the core | 24.87% at first placement, 30.9% on the final layout | 25.4% on the final layout | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified | as specified | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | same | met in the RTL, timing open |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed on Metal2 to Metal5 with no router violation; grid passes | same | met |
| electrical | kit limits, 0.75 ns transition in the flow; a buffer at each switching port | 40 slew and 16 capacitance misses, no fanout miss (worst `u_bank_b` SRAM `A_DIN[25]` 4.80 ns, `read_select[259]` 966 fF); 19 ports without a buffer | 37, 15 and 9; 23 ports without a buffer | open |
| clock skew at port registers | near the mean arrival | result registers 0.792 ns from the mean (limit 0.5 ns in `signoff`), 8 of 156 over | detector 0.642 ns, 82 over | open |
| clock slew at register pins | 150 ps at the typical corner | 943 ps at 13 pins | 534 ps at one pin | open |
| power on the workload | (no target) | 92.14 mW at the typical corner, 30.4 mW of it in the clock tree | 91.21 mW | recorded |
| static IR drop | at most 3% per rail | 0.149% (1.79 mV) | 0.146% | met |
| LVS | clean | pass (the SRAMs are the kit's black boxes) | pass | met |
| DRC | clean, no waiver | the kit's deck finds nothing in 6,022 s (DRC run beside s7; SRAMs black boxes, density not checked by `signoff`) | the kit's deck finds nothing in 4,932 s | met |
| antennas | none | no net over the ratio | no net over the ratio | met |
| hand-off views | equal to the final layout | committed views are r12z's; `rebuilt` 4 of 4 | (r2's views) | met for r12z |
| figure record | renewed after the closing run | `runs/signoff.csv` still holds s2 | same | open until the closing run |

## Own checks

`signoff` makes every check of the sign-off. The project's own scripts cover what it does not, and each
one is seen to fail on a broken input by its self-test. Results on r12z's final layout, the layout of s7,
run on its folder by the scripts that the `make` targets call (`make xcheck` reads only the RTL, which is
that of f21eaa3, and was last run on it):

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make xcheck` | 8 passed, self-test fails as it must (RTL f21eaa3) |
| scan shift through all eight chains of `final.odb` | `make scan-check SCAN_DB=build/flow/final.odb` | 9 passed: seven `clk` chains of 1,422 and one `cmd_clk` chain of 147 |
| floorplan targets at the first placement: outline, utilization, cluster box and density, halos, pin edges, macro orientation, chains, layers | `make check-floorplan` | pass (r12's first placement) |
| fit cluster's box on the final layout (logic cells, repair buffers aside) | `make check-floorplan-final` | 30.9% of the core (limit 40%); its self-test rejects a spread cluster (106%) |
| clock arrival at the port registers | `make port-clocks` | detector 4.140 to 4.985 ns (mean 4.214), result 3.996 to 5.035 ns (mean 4.362), command 1.936 to 1.988 ns; all `clk` registers 3.413 to 5.200 ns (mean 4.204); register file +0.753 ns and execution units -0.461 ns from the mean |
| hand-off views against the outline, pins and each other | `make check-views` | pass on r12z's views; its self-test rejects each broken copy |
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
