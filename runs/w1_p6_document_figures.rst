w1 and p6: cycles per gate and first-placement figures for the documents
=======================================================================

Both runs were made at commit befe92b, on the RTL of release 1.0, to give the documents the block's own
figures. Neither changed the design, the flow or a test.

w1: FIT_CYCLES at the block ports
---------------------------------

The sign-off testbench was built as the bench group of sign-off builds it (Verilator, the same options), from
copies of ``rtl/popa_fdp.sv`` with the default of ``NUM_CONTEXTS`` set to 1, 2 and 3 and of
``tb/popa_fdp_tb.sv`` with one added line that prints ``u_cfg.fit_cycles`` whenever it changes. Each build ran
``+test=workload`` on two cases. One is the committed workload case (18 gates, background gates 16 and 17,
four shots, three measurements). The other was written with the helpers of ``tests/gen_cases.py`` for the
cycle model's workload: GATES 16, REF_GATE 0, no background gate, SHOTS 1, FIT_THRESHOLD 0, four measurements
without gaps and ``res_ready`` high. Neither the copies nor that case are committed.

FIT_CYCLES as written at the end of each measurement (a value equal to the one before prints no line, so
it is read from the next write)::

    contexts  committed case, 3rd (last)   model's workload, 1st / 2nd / 3rd / 4th
    1         40,799                       40,799 / 40,799 / 40,799 / 40,799
    2         25,307                       25,254 / 25,308 / 25,308 / 25,307
    3         24,539                       24,662 / 24,660 / 24,676 / 23,185

The committed case with two contexts passed (``FIGURE gate_cycles 1581``, ``BENCH PASS``). With one context
both cases end ``BENCH FAIL workload: 1 errors`` on the bench's cycle bound, which is set for two contexts
(``FIT_CYCLES 40799 for 16 gates exceeds 1595.80 cycles per gate``), and every result matched. The third measurement of the model's workload gives 2,549.9, 1,581.75 and 1,542.25
cycles per gate for one to three contexts.

``tests/units/run_fit.sh`` was run again beside it and passed (31,566 passed, 0 failed). Its workload case
gives ``FIGURE gate_cycles`` 2544, 1580 and 1546 for one to three contexts, the fit engine alone.

p6: first placement
-------------------

``make check-floorplan`` in an empty build folder, eight threads, from synthesis through global placement
and stitching. The check passed with 0 failures::

    utilization: 51.6% (1179160 um2 of cells over 2286394 um2 of rows)
    density: lower channel 51.3%, upper channel 52.2%
    density: fit cluster 52.0% (flow: 51.99%)
    density: densest 100 um square at (900, 1200) um holds 66.9%
    floorplan check: PASS (0 failures)

``first_placement.json`` gives 51.57% utilization, a cluster density of 51.99% and a cluster share of 24.87%,
the README's figures of r18's first placement. The region table of the floorplan document is p5's. The
east region and the cell area of each region are not printed by the check and were not measured again.
