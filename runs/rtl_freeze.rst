RTL freeze
==========

The RTL was frozen at commit 46c27c8. Its one change before that, after the first
full pass came from a report: ``signoff`` rtl on the clock-tree database found 64 of 9,767 registers with the
wrong next state, all in the level ring of ``bg_stage``, whose unpacked array Yosys had inferred as a memory
and named apart from the RTL. As a packed array the ring proves equal. From here on an RTL change needs a
report, a review finding or a failing test, named in its commit.

The outline is frozen with it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - die bounding box
     - 2330.40 x 1553.58 um
   * - die area (L)
     - 3.043 mm²
   * - notch (lower right)
     - 932.16 x 619.92 um
   * - core area
     - 2.925 mm²
   * - utilization at the first placement (run p6)
     - 50.1%
   * - fit-cluster bounding box at the first placement (run p6)
     - 24.9% of the core, density 52.0%

``signoff`` reports ``die_area_um2`` = 3.6205e6 and ``core_area_um2`` = 3.5032e6, which are the bounding boxes of
the die and of the core (2330.40 x 1553.58 um and 2299.68 x 1523.34 um) with the notch counted in. The
figures above count the L alone, as ``doc/floorplan.rst`` derives them.

Changes after the freeze
------------------------

Each change below is called for by a layout report, keeps every cycle of the plan, and is shown equal to the
frozen RTL at the module's ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - commit
     - report line
     - change
     - checks
   * - b652529
     - r5, flow extraction: ``u_bank_b/sum_first`` to ``u_bank_b/px_data[46]`` -2.248 ns, 2.2 ns of it in a
       0.5 pF fanout tree into the 48 adder selects; -0.939 ns after the ECO's repair
     - ``accum_bank``: the first shot's zero base is taken into ``sum_word`` in the read-data cycle, so the
       adders start at a register
     - ``tests/equiv/run_accum_first.sh``: 1,242 equivalences proven at every output and SRAM port, only
       ``sum_word`` unmatched, self-test with a wrong select fails; front-end unit bench 779 passed; sign-off
       bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   * - f21eaa3
     - s2, ``signoff`` capacitance and setup: ``u_fit/u_seq/read_select[154]`` Q 824.3 fF (at most 300 fF),
       and the path from it to ``u_fit/u_operand/fma_a[22]`` -2.318 ns; r8 on global routes: 5.5 ns of the
       path ``read_select[67]`` to ``fma_c[15]`` in two ``buf_2`` drivers of the select net
     - ``fit_sequencer`` keeps one copy of each register-file read select per byte lane, kept apart in
       synthesis, and ``fit_regfile`` gates each byte lane with its own copy (480 flops more, 10,101 after
       synthesis); no cycle changes
     - ``tests/equiv/run_read_select.sh`` (``make equiv-select``): ``fit_engine`` equal to its version at
       8467c13, 17,741 equivalences proven at every output, SRAM port and clock-gate enable (the SRAM
       wrapper and the clock gates cut out, their outputs free inputs), only the select registers unmatched; its self-test, one lane reading the neighbouring entry, leaves 40 unproven and
       fails; fit unit bench 31,566 passed at 1 to 3 contexts; sign-off bench passed (``--only
       lock,design,bench``, gate cycles 1,581), coverage and mutants pass
   * - 73a4a5d
     - r11 on global routes before repair: ``u_fit/u_fma/out_tag[5]`` to
       ``u_fit/u_regfile/g_entry[20].u_gate/u_cell`` GATE -1.296 ns (77 endpoints in ``u_regfile``, 44 in
       ``u_samples``, 157 in ``u_seq`` from the same tag)
     - ``fp_fma`` and ``fp_mul`` give the valid and tag of the stage before their outputs; ``fit_engine``
       decodes them into one-hot register-file, scratch and scoreboard hit vectors and registers them with
       the reset of ``out_valid`` (160 flops more, 10,261 after synthesis); ``fit_regfile``,
       ``fit_samples`` and ``fit_context`` take the vectors; no cycle changes
     - ``tests/equiv/run_write_decode.sh`` (``make equiv-write``): ``fit_engine`` equal to 57dd48c, 18,191
       equivalences proven, only the new registers unmatched; its self-test, one entry taking its
       neighbour's hit, leaves 33 unproven and fails; fit unit bench 31,566 passed; sign-off bench passed
       (gate cycles 1,581). First layout r13: -1.394 ns, TNS -59.3 ns and
       515 overflow markers after repair on global routes, against -0.580 ns, -25.9 ns and 198 for r12
       (``runs/r12_routed.rst``); taken out again in 91e6457, whose RTL equals that of f21eaa3
