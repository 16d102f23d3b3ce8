Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. Each row gives the failing case, its severity, the fix that went into the plan and the test or run that
covers it. Rows R12 to R16 come from a second reading of the plan. The bench runs are described in
:doc:`verification`, and the flow runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - critical
     - With a read-modify-write latency of 5, beats in cycles 0 to 2 and a gap in cycle 3 make beat 4 read the
       even SRAM in the cycle in which beat 0 is written back to it. One access is lost and SEC-DED cannot see it.
     - Each SRAM has a fixed read slot on alternate cycles and is written in the other one. A beat that arrives
       in its SRAM's write slot waits one cycle in a holding register, with ``det_ready`` low while it is full.
       The write-back is an odd number of cycles, at most 7, after the read.
     - Bench run ``test=gaps`` (random ``det_valid`` gaps, one-gate shots, bit-exact results) and the assertion
       in ``accum_bank`` that no word is read while its write-back is pending.
   * - R2
     - critical
     - A saturated (flat-topped) or edge-peaked reference gate makes the parabola start singular. Every other
       context waits for a valid reference, the buffers never swap and ``det_ready`` stays low until reset.
     - The wait ends when the reference fit ends, valid or not. With an invalid reference every gate reports the
       quiet NaN as wind, keeps its other three results, and the event is counted.
     - Bench run ``test=reference`` (flat-topped and edge-peaked reference, then a normal measurement).
   * - R3
     - critical
     - The run bit is cleared at shot 10 of 32. Setup writes are then accepted, the new shot count is never
       matched, and a table rewrite lands during the last fits.
     - ``STATUS.BUSY`` stays set until the last result has left. Setup and table writes are refused unless both
       RUN and BUSY are clear.
     - Bench run ``test=busy`` (setup and table writes while busy, RUN cleared mid-measurement).
   * - R4
     - critical
     - With 3 parameters and 9 sums resident, 4 free registers hold one pixel in flight, the FMA is about 47%
       busy and a gate takes about 3,400 cycles against the goal of 1,800.
     - Each iteration runs in two passes over the pixels, with a pixel scratch per context holding the
       reciprocals between them. The model counts the schedule's cycles before the sequencer RTL.
     - Cycle model in :doc:`fit_engine`, then ``FIGURE gate_cycles`` of bench run ``test=workload``.
   * - R5
     - critical
     - At a 1.80 x 1.20 mm die the band east of the SRAM column holds about 0.46 mm² of free area for at least
       0.34 mm² of fit-cluster cells, about 72% before repair.
     - Utilization counts the area outside macros and halos, the floorplan is sized by a region table, the
       cluster is held to 55% local density at first placement and the sample buffers stand on its west edge.
     - First placement: region densities from ``scripts/check_floorplan.py``, the congestion map and the layout
       picture (``runs/``).
   * - R6
     - major
     - After a buffer swap about 430 nets run 1.5 to 2 mm around the SRAM column to the other channel.
     - One accumulator bank per buffer, each in its own channel with its own read-modify-write and SEC-DED. Only
       the beat stream and decoded pixel pairs pass the column's east end.
     - Global route: overflow and congestion at the column's east end (``runs/``).
   * - R7
     - major
     - A core reset at beat 300 of a 512-beat shot makes the front end take beat 300 as beat 0 and add gates
       37 to 63 into gates 0 to 26.
     - After any reset and after RUN rises, beats are discarded up to the first ``det_last``. A shot of the wrong
       length is counted and restarts the measurement.
     - Bench run ``test=shots`` (core reset in mid-shot, a short and a long shot).
   * - R8
     - major
     - A write is pending in ``cmd_bridge`` when ``rst_n`` pulses. The link answers "core in reset", but the
       request is still raised when the core leaves reset and the write is carried out.
     - A core-ready level is synchronized into ``cmd_clk``. While it is low the command side drops its request,
       waits for the acknowledge to fall and answers with the error. After reset the core side accepts a request
       only once it has seen it low.
     - Bench run ``test=resets`` (core reset during a write, command-link reset during an access, an access in
       the first cycle after each reset).
   * - R9
     - minor
     - The wind step needs the table words and the held reference center as FMA operands, and the operand select
       had no such source.
     - A table and reference source joins the operand select, inside the one-cycle read-plus-bypass path.
     - Bit-exact winds in ``test=workload`` and placed timing of the operand stage.
   * - R10
     - minor
     - ``u_tbl`` turned to face west has its Metal4 supply pins parallel to the Metal5 macro grid and is not
       powered.
     - Every SRAM stands in R0 or MX.
     - Sign-off ``grid`` and ``macros`` checks, and the orientation check of ``scripts/check_floorplan.py``.
   * - R11
     - minor
     - Metal1 and Metal5 are both horizontal, so Metal5 straps over the core double the rails and take tracks
       from the register file.
     - Metal5 carries the SRAM macro grids only. Vertical TopMetal1 straps, pitched from the IR run, feed the
       rails.
     - Sign-off ``ir`` check at 3% on each rail.
   * - R12
     - major
     - A command read of the response table meets a wind-step read of ``u_tbl`` in the same cycle. If the
       command wins, the gate interpolates with the wrong entry and sends a plausible wrong wind.
     - Wind mapping has priority on ``u_tbl``. A command access waits, with its response, for a free cycle.
     - Bench run ``test=table`` (table reads forced against wind steps during a run, bit-exact winds and
       read-back).
   * - R13
     - major
     - With a wrong gate count every shot restarts the measurement, so it never ends. Clearing RUN then never
       clears BUSY, setup writes are refused, and only a core reset recovers. The same happens when the detector
       stops in mid-measurement.
     - An ABORT bit in ``CTRL`` discards the measurement being accumulated. BUSY then clears once earlier
       measurements have been fitted and their results have left.
     - Bench run ``test=busy`` (ABORT after a wrong gate count and after a stopped detector, then a
       reconfigured measurement).
   * - R14
     - major
     - A double-bit error is found by a read-modify-write, then the corrupt sum is written back with fresh check
       bits. Later reads look clean and the gate reports a plausible wrong result.
     - An error bit per gate and buffer is set by any read that finds a double error and cleared by the first
       shot. It travels with the pixels. The gate's four results become the quiet NaN. A double error in a
       background gate makes every result of the measurement NaN, and in the reference gate every wind.
     - Bench run ``test=ecc`` (double errors in a fitted, a background and the reference gate).
   * - R15
     - major
     - A core reset of a few nanoseconds during a pending access can fall between two ``cmd_clk`` edges. The
       command side never sees core-ready low, the core side waits to see the request low, and the link hangs.
     - After a core reset, core-ready stays low until the core side has seen the synchronized request low, so a
       pending request always sees core-ready low and ends with the "core in reset" error.
     - Bench run ``test=resets`` (3 ns core reset during a pending access).
   * - R16
     - major
     - A command-link reset after the address word of a write packet makes the link take the next data word as
       a new header, which can write an unintended register.
     - ``cmd_rx_first`` and ``cmd_tx_first`` mark the first word of every packet. After reset the link discards
       words until a marked one, and a marked word always starts a new packet.
     - Bench run ``test=resets`` (command-link reset in mid-packet).

Layout rows after the first routed run
--------------------------------------

The rows that need a layout have now had their runs. For R5 the first placement of run p6 holds the fit cluster
at 52.0% density, with 24.9% of the core as its bounding box, and the densest 100 um square at 65.8%. For R6
global routing left no overflow marker within 200 um of the column's east end in runs r1 and g6; every marker of
those runs lies in the register file, which is now the crowded place. For R10 and R11 the whole ``signoff`` run on
run r2 passes ``grid`` and ``macros``, and ``ir`` reads 0.12% of drop on VDD and 0.16% on VSS with the TopMetal1
straps at their first pitch of 100.32 um, so the pitch stands.
