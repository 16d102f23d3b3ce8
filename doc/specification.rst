Popa-FDP specification
======================

Popa-FDP turns detector pixels into line-of-sight wind for a spaceborne wind lidar. It accumulates a measurement
of 1 to 32 shots into one half of a double buffer. While the next measurement fills the other half, it corrects
every range gate for dark signal and solar background, fits a Lorentzian to the gate's 16 pixels and maps the
fitted center through a response table to wind. The block is one flat hard macro, ``popa_fdp``, on IHP SG13G2 at
133 MHz (7.5 ns) with six SRAM macros.

This document is the plan. The ports and registers are specified in :doc:`interface`, the arithmetic in
:doc:`arithmetic`, the accumulation and background stage in :doc:`front_end`, the fit and wind mapping in
:doc:`fit_engine`, the floorplan and power grid in :doc:`floorplan`, and the tests in :doc:`verification`.
:doc:`integration` collects what a chip integrator needs.

Data flow
---------

A measurement moves through the units in the order of the table. Every unit runs on ``clk`` except the command
link, which runs on ``cmd_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - instance
     - function
   * - ``cmd_link``
     - ``u_link``
     - parses 16-bit command packets, performs one register access at a time and frames the response
   * - ``cmd_bridge``
     - ``u_bridge``
     - carries one access and its response between ``cmd_clk`` and ``clk`` by a four-phase handshake
   * - ``cfg_regs``
     - ``u_cfg``
     - run control, measurement setup, dark frame, gate lengths, status, counters and performance registers
   * - ``accum_front``
     - ``u_front``
     - detector stream intake, shot and gate counting, shot alignment, buffer swap, slot scheduling
   * - ``accum_bank``
     - ``u_bank_a``, ``u_bank_b``
     - one per buffer, two SRAMs each, read-modify-write with SEC-DED, decoded reads for the background stage
   * - ``bg_stage``
     - ``u_bg``
     - background sums, per-gate correction, conversion to binary32, brightest pixel, loads a fit context
   * - ``fit_engine``
     - ``u_fit``
     - sequencer, register file, operand stage, ``fp_fma``, ``fp_mul``, sample buffers, wind mapping
   * - ``result_out``
     - ``u_result``
     - writes four values per gate into the result buffer and streams each measurement out

Only the beat stream (data, word address, first-shot flag) passes from ``accum_front`` to the banks, and only
decoded pixel pairs come back from the bank being fitted to the background stage. The two banks face different
channels of the floorplan, so this keeps the wires around the SRAM column to about 100.

Measurement timing
------------------

At 1,000 shots per second and one shot per measurement there are 133,000 cycles per measurement. Fitting 64 gates
at 1,800 cycles each takes 115,200 cycles, so fitting keeps up with acquisition at one shot per measurement when
the fit engine meets its goal. If the fit of measurement n is not finished when measurement n+1 has all its
shots, ``det_ready`` stays low until the buffers can swap, and the stall is counted. A full result buffer holds
the fit in the same way.

Clearing RUN stops acquisition after the measurement in progress, and ``STATUS.BUSY`` stays set until the last
result of the last measurement has left on the result stream. Setup registers and the response table can be
written only while both RUN and BUSY are clear. ABORT discards the measurement being accumulated, so that a
measurement that can never complete does not hold BUSY.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - domain
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - everything except the command link
   * - ``cmd_clk``
     - 20 ns
     - 40 ns
     - ``cmd_link`` and the command side of ``cmd_bridge``

The two clocks are asynchronous. ``rst_n`` and ``cmd_rst_n`` are asserted asynchronously and released through a
``reset_sync`` in their own domain. The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``scan_mode`` are high, ``scan_mode`` bypasses the reset synchronizers and forces every clock gate open, and the
tester drives both clock pins at 25 MHz.

A core reset alone stops both streams, loses the measurement in progress, returns every register to its reset
value and leaves the command link running. Accesses during a core reset are answered with the "core in reset"
error. A command-link reset alone leaves the core running, and an access in flight is either done or not done.
:doc:`interface` gives the exact behaviour.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_bank_a``: even and odd SRAM
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - accumulator buffer A (even and odd beats of each gate)
   * - ``u_bank_b``: even and odd SRAM
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - accumulator buffer B
   * - ``u_result/u_res``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - result buffer, two measurements of 64 gates by two words
   * - ``u_fit/u_wind/u_tbl``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - response table, one binary32 wind per entry

Read data reaches DOUT about 5.2 ns after the clock at the slow corner, so every wrapper registers DOUT directly
beside the macro and read data is used two cycles after the request. BIST inputs are tied inactive and A_DLY is
tied to 1.

Size
----

The size parameter is ``NUM_CONTEXTS``, the number of gates in flight in the fit engine. The first synthesis of
the full RTL at two contexts (commit 3e20f3d, ``flow/synth.tcl``) gives 51,577 cells and 0.923 mm² of standard
cells, buffers and ties aside, against a planning estimate of 32,000 cells and 0.65 mm².

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - unit
     - cells
     - area (mm²)
     - planned (cells)
   * - register file and operand stage (``u_regfile``, ``u_operand``)
     - 7,187
     - 0.132
     - 7,500
   * - FMA and multiplier (``u_fma``, ``u_mul``)
     - 15,449
     - 0.179
     - 8,000
   * - sample buffers and pixel scratch (``u_samples``)
     - 4,726
     - 0.138
     - 4,500
   * - sequencer and wind mapping (``u_seq``, ``u_wind``)
     - 8,356
     - 0.132
     - 2,500
   * - front end and accumulator banks
     - 3,763
     - 0.093
     - 3,000
   * - background stage (``u_bg``)
     - 6,447
     - 0.115
     - 3,000
   * - configuration, command link, crossing
     - 4,476
     - 0.109
     - 4,500
   * - result output
     - 1,160
     - 0.025
     - 1,000

The plan asked for ``NUM_CONTEXTS`` to be set within 1 to 3 to come nearest the planned size. The arithmetic units
and the sequencer are about twice their estimates, and they do not scale with the context count. One context would
save about 9,000 cells (one bank of 16 registers, one sample buffer and scratch, one context of the sequencer),
which still leaves about 42,000 cells, and it would raise the fit to 2,549.9 cycles per gate (FIT_CYCLES on the
cycle model's workload, :doc:`fit_engine`, Schedule), which misses the throughput goal of 1,800 cycles. We
therefore keep two contexts, at 1,581.75 cycles per gate. Three contexts would add about 9,000 cells for 1,542.25
cycles.

The synthesized netlist stays below the sign-off bound of 1.5 times the planned cells of the limits (96,000).

Test
----

There are eight scan chains. Chain 7 holds the ``cmd_clk`` flops and chains 0 to 6 the ``clk`` flops, so no chain
crosses a domain and no lockup latch is needed. No chain ends on the first stage of a synchronizer. The scan ports
stand in the RTL with the outputs tied low, and the flow replaces the flops and stitches the chains.
