# Popa-FDP

Popa-FDP is the fringe-imaging Doppler processor of a spaceborne wind lidar's instrument ASIC. It accumulates
1 to 32 detector shots of 64 range gates by 16 pixels into one half of a double buffer with SEC-DED, corrects
each gate for dark signal and solar background, fits a Lorentzian to its 16 pixels by Gauss-Newton iterations
in binary32, and maps the fitted center through a response table to line-of-sight wind. It is one flat hard
macro, `popa_fdp`, on IHP SG13G2 at 133 MHz (7.5 ns), with six SRAM macros, an L-shaped outline and two clock
domains (core and command link).

![Placed layout](doc/layout.png)

The placed design of run p5 (`make place-picture`): SRAMs in red with their Metal5 grids, the fit-cluster
fence shaded, TopMetal1 supply straps in cyan, the notch at the lower right.

## Status

The design is **not signed off**. What stands, as of commit e379f8a (the later commits change only documents and the list of open items):

- Closed: the full-size RTL (all units of the specification, six SRAMs, two fit contexts) passes its eleven bench
  runs, coverage (99.5% of lines, 99.1% of branches) and mutants (28 of 30, and 18 of 20 in control) in
  `signoff`; the workload gives 1,581 fit-engine cycles per gate against the goal of 1,800; the four-state reset
  run and the scan shift through all eight chains pass; the floorplan targets hold at first placement.
- Open: routing, GDS and a whole `signoff` run, and with them timing sign-off, IR drop, DRC and
  LVS and the hand-off views. Timing at the slow corner after the clock tree is within 5% of the period (c5). Every open item is a row in `signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/` (p5 and c5 on commit e379f8a, RTL of 3e20f3d, unless stated). Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 7.5 ns at the slow corner | WNS -0.013 ns after placement (p5); -0.119 ns, TNS -0.479 ns after the clock tree (c5), FMA and multiplier stage 1 | within 5% of the period; routing and extraction open |
| command link clock | 20 ns | met at placement (p4) | placed only |
| hold at the fast corner | 50 ps uncertainty | +0.045 ns after the tree (c5, estimated wires) | not extracted |
| wind results bit-exact on a 16-gate workload | bit for bit | 192 of 192 result beats, 3 measurements (`test=workload`) | met |
| fit-engine cycles per gate | at most 1,800 | 1,581 (`FIGURE gate_cycles`) | met |
| size | about 32,000 cells (estimate), sign-off bound 96,000 | 54,861 cells, 0.947 mm² of cells | above the estimate, see `doc/specification.rst` |
| outline | L, 1.5:1, notch 40% x 40% | 2330.40 x 1553.58 um bounding box, notch 932.16 x 619.92 um | met |
| utilization at first placement | 50% | 50.1% (p5) | met |
| fit-cluster bounding box | at most 40% of the core | 24.9% (p5) | met |
| fit-cluster density at first placement | at most 55% | 52.0% (p5) | met |
| pin edges | detector on the notch edge, results on top, command link on the left | as specified (`scripts/check_floorplan.py`) | met |
| register read plus bypass | one cycle, no multicycle path | no exception in the SDC | met at placement |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | grid built, not routed yet | open |
| static IR drop | at most 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model (`fp32`, `accum`, `background`, `fit`, `popa_model`) and the cycle model `schedule.py` |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `tests/` | generated test inputs in `tests/cases/` with their generator, unit benches, the four-state reset run and the scan shift check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | specification, interface, arithmetic, front end, fit engine, floorplan, verification, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, the IHP SG13G2 PDK in `$PDK_ROOT` and the `signoff` command, which is the project's sign-off.
`build/` holds every generated file and is never committed.

| command | what it does |
|---|---|
| `make model` | self-tests of the reference model |
| `make units` | unit benches of the arithmetic, front end, fit engine and control path |
| `make bench` | `signoff` groups lock, design and bench |
| `make ci` | the test command of CI: the above, mutants, the flow through global placement with its checks, `signoff --early` and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid, placement |
| `make xcheck`, `make scan-check` | four-state reset run, scan shift through every chain |

The test command is `make ci`.
