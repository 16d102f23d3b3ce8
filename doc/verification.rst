Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/popa_fdp_tb.sv``. It is written from
:doc:`interface`, :doc:`front_end` and :doc:`fit_engine`. Only the ECC queue run looks inside the design, through a
probe in ``tb/accum_faults.sv`` that inverts bits of the words stored in the accumulation SRAMs. Every result beat is
compared bit for bit with the reference model, and the counters and STATUS are compared at the end of each
scenario. The testbench prints ``BENCH PASS`` as its last line only when every check of the run has passed.

Expected values
---------------

``model/popa_model.py`` models the block as seen from its ports. It feeds the detector beats through the front-end
model of ``model/accum.py`` (shot framing, restarts, the read-modify-write with SEC-DED and ECC injection), reads
each measurement back through ``model/background.py`` in the order of the background stage, fits every gate with
``model/fit.py`` and maps the winds with its wind step. All arithmetic goes through
``model/fp32.py``. The model returns the result stream of each measurement and the counters.

``tests/gen_cases.py`` makes the detector data and writes every file that the testbench reads into
``tests/cases``. Each range gate carries a Lorentzian fringe on top of a dark level per pixel and a solar
background per range bin scaled by the gate length, with Gaussian noise. The reference gate is strong and narrow,
and the other gates are shifted by up to 2.6 pixels. Every run has its own seed, so the files are the same on
every machine. The generator also checks that each scenario does what it is meant to do (for example that the
flat-topped reference really ends invalid, or that two table positions are clamped) and stops with a message if
not.

.. list-table:: Case files of run NAME
   :header-rows: 1
   :widths: 25 75

   * - file
     - one line holds
   * - ``NAME_cfg.hex``
     - a register write, address [43:32] and data [31:0]
   * - ``NAME_det.hex``
     - a detector beat, idle cycles before it [43:36], ``det_last`` [32] and ``det_data`` [31:0]
   * - ``NAME_exp.hex``
     - an expected result beat, measurement [55:48], field [47:44], ``res_last`` [40], gate [39:32], data [31:0]
   * - ``NAME_idx.hex``
     - a header (0x504F5041 and the number of phases), then 16 words per phase: the ranges of the three files
       above, the eight expected counters, the mask of counters to check (bit 8 clears them afterwards) and one
       parameter

A run is a sequence of phases. The testbench decides when each phase's writes and beats are sent and what
happens around them (resets, ABORT, RUN cleared, back-pressure), and the generator feeds the model the same
events in the same order. The counters expected at a check are those counted since the last clear or core reset.

Testbench
---------

The testbench runs ``clk`` at the period given by ``+period_ns`` and ``cmd_clk`` at 20 ns with an offset that
walks its edges across those of ``clk``. Inputs change on the falling edge of their clock and outputs are
sampled on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - function
   * - detector driver
     - sends the beats of a phase, with the idle cycles of the file, and holds each beat until ``det_ready``
   * - result checker
     - compares every transfer with the next expected beat, data and ``res_last``, and fails on a beat beyond
       the expected ones. ``res_ready`` is high, random (70% or 10%) or low in bursts
   * - command driver
     - sends packets, parses responses, checks the header's address, the marker bits and the status.
       ``cmd_tx_ready`` is high or random (50%). In the link run it also holds every response time to the
       bound of :doc:`interface`
   * - stream rules
     - a result or response word may not change or drop before its transfer, and ``cmd_rx_ready`` stays low
       from the last word of a packet until the last word of its response
   * - reset rules
     - ``det_ready`` and ``res_valid`` are low at every ``clk`` edge during a core reset, ``cmd_rx_ready`` and
       ``cmd_tx_valid`` at every ``cmd_clk`` edge during a command link reset
   * - watchdog
     - ends the run as failed after 4 ms of simulated time (``+timeout_ns`` changes it), and every wait for a
       beat, a response or BUSY has its own limit
   * - SRAM fault probe
     - bound into every 256x64 SRAM model in the ECC queue run. On request it inverts one bit in each codeword
       of every word of one accumulation buffer, or two bits in each. It finds its bank and SRAM in its
       instance path, which the flattened design of the mutation runs keeps, and the run fails unless all four
       accumulation SRAMs answer

A mismatch is reported with the run, the step, the measurement, the gate and the field, for example
``measurement 2 gate 3 wind: expected 7fc00000 got 41a2c3d0``. ``+verbose`` also prints every result beat and
every stretch of ``det_ready`` low.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 56 8 20

   * - run
     - scenario
     - review
     - cases of :doc:`interface`
   * - ``+test=workload``
     - 18 gates (reference 0, background 16 and 17, 16 fitted) by 4 shots, three measurements back to back,
       FIT_THRESHOLD 0 so every fit runs six iterations. Reads FIT_CYCLES and FIT_GATES, prints
       ``FIGURE gate_cycles`` and holds it to the cycle bound below. The clocks run at their real periods, so
       this run gives the activity for power
     - R4, R9
     - overrun
   * - ``+test=gaps``
     - random ``det_valid`` gaps (0 to 60 cycles) with one-gate shots, 32 shots and 1 shot a measurement, then
       three gates of five shots with dark levels above 0x8000 on three pixels
     - R1
     -
   * - ``+test=reference``
     - reference flat-topped over pixels 0 to 2, peaked below pixel 0 and above pixel 15, and flat-topped
       inside, each followed by a normal measurement. Winds of a bad measurement are 0x7FC00000 and the other
       results are kept. Then REF_GATE beyond GATES and REF_GATE in the background mask, and sixteen
       measurements of one fitted gate without a fitted reference, so that every other one starts while the
       measurement two back is still fitted and has to wait for its parity
     - R2
     -
   * - ``+test=busy``
     - RUN cleared and set again in mid-measurement, setup and TABLE writes while RUN is set and while BUSY is
       set after RUN is cleared (REFUSED, values unchanged, winds from the old table), RUN cleared in
       mid-measurement (acquisition stops after it, later beats are dropped, BUSY clears after its last result),
       RUN set and cleared without a beat, ABORT on endless wrong shots and on a stopped detector while an
       earlier measurement is still fitted, then a new setup and table
     - R3
     - setup write while busy, TABLE write against a wind step, ABORT
   * - ``+test=shots``
     - core reset in mid-shot, then RUN set while the detector sends the rest of the shot (discarded up to
       ``det_last``), registers back at their reset values, a short and a long shot (counted, the measurement
       restarts), RUN cleared while the rest of a long shot is skipped
     - R7
     -
   * - ``+test=resets``
     - release of both resets with ``scan_mode`` high and low, ``det_ready`` and ``cmd_rx_ready`` checked at
       the first three edges, core reset during a write and during a read, a 3 ns core reset during a write
       (CORE_IN_RESET, not carried out), an access and a detector beat in the first cycle after a core reset,
       a core reset moved across a TABLE write in 64 steps of 3.1 ns, a core reset while results wait (lost,
       no beat after the reset), command link resets in mid-packet and during a read, a link reset moved across
       a write in 20 steps of 9.1 ns (done whole or not at all), a header in the first cycle after a link reset
       (``cmd_rx_ready`` within three cycles), a link reset during a measurement (results unaffected)
     - R8
     - command access during a core reset, link reset in mid-packet
   * - ``+test=backpressure``
     - five one-shot measurements with no gaps while ``res_ready`` is held low for 80 us and then in long
       bursts, RUN cleared and set again while both buffers are taken, then three measurements with gaps and
       random ``res_ready``. ``det_ready`` holds the detector and CNT_STALL counts
     - R1
     - both streams back-pressured, overrun
   * - ``+test=ecc``
     - injected single errors (check bits 0 and 5), double errors in a fitted, a background and the reference
       gate, then no injection. CNT_ECC_SINGLE and CNT_ECC_DOUBLE as the model counts every codeword read.
       Last, two three-shot measurements (buffers B and A) with the mask 111011, the column of data bit 22.
       Every read flips that bit of the lower codewords, and with three reads of each word the sums that reach
       the fit keep one flip
     -
     -
   * - ``+test=limits``
     - 64 gates by 32 shots with an all-zero gate, a gate whose fit walks past pixel 15, and table positions
       clamped at both ends, then GATES written 0 with SHOTS 40 (1 gate by 32 shots), GATES written 0x7F with
       SHOTS 0 (64 gates by 1 shot), measurements without a fitted gate, and TBL_SCALE set to infinity (NaN
       positions), to 1.2e-38 (underflow) and to 3e38 (overflow). Then TBL_SCALE 0, which makes every position
       equal to TBL_OFFSET (100 + 1.5 x 2^-14 and 0.375), and TBL_OFFSET 0 with a scale for which the reference
       position is the rounding error of its product, leaving the FMA 61 leading zeros
     -
     -
   * - ``+test=table``
     - command TABLE reads back to back during three measurements of 17 fitted gates, each read checked.
       TBL_OFFSET is 128.0, so the reference gate's position is a whole number
     - R9
     - TABLE read against a wind step
   * - ``+test=registers``
     - reset values, read-back of every setup register and TABLE entry, stored counts of SHOTS and GATES,
       read-only and unmapped addresses, header bits [14:12], words without a header, a packet cut by a
       header, ABORT with RUN, a counter cleared by a write, CNT_SHOT_ERROR stopping at 0xFFFF after 65,540
       one-beat shots. Every bit of the setup registers other than TABLE is read back as 0 and as 1
     -
     - register read against a change (order free, not timed)
   * - ``+test=link``
     - thirty runs of one measurement of two fitted gates, each with TABLE reads back to back during the fit
       from a start one ``clk`` cycle later than in the run before, every response time held to its bound,
       then setup writes while the results leave at 10% ``res_ready`` (REFUSED before the last beat, carried
       out after it, read back after each). A core reset swept 48 times across the window after its release
       (reads and writes with their last word on the 10th to 17th ``cmd_clk`` edge after ``rst_n`` rises,
       link resets inside the core reset and across its release) and 16 times in test mode, each answer
       checked against the 34th or 32nd ``clk`` edge. Status during a core reset (unknown address and
       read-only writes CORE_IN_RESET, bad header bits BAD_ADDRESS), write packets held open after the header
       (no answer before the data words), and a link reset swept across a write in 24 steps, each followed
       by a write in the first cycle after the reset that must stick
     -
     - TABLE read against a wind step, setup write while BUSY falls, command access during a core reset,
       both resets at once, link reset against an access inside the core
   * - ``+test=control``
     - three measurements whose fits wait behind a held result stream, run twice with ``res_ready`` released
       8,000 and 10,000 cycles after the last beat (STATUS[3] reads 0 while they wait, FIT_CYCLES grows by
       the difference), ABORT while the detector waits for a buffer behind five measurements handed over
       (all five sent, CNT_STALL 4), ABORT in mid-shot (no shot error), wrong shots while RUN is 0 and as
       the alignment shot (not counted), a short shot after RUN is cleared (measurement dropped, counted
       once), RUN cleared while the other buffer is still taken (no stall, ``det_ready`` never low for two
       cycles), corrected errors in both accumulation buffers in the same cycles (32 shots of one gate with
       injection while the background stage reads the measurement before), and measurements without a fitted
       gate, after which FIT_CYCLES and FIT_GATES read 0
     -
     - both streams back-pressured, ABORT, RUN = 0 against the measurement in progress, two events on one
       counter in one cycle
   * - ``+test=meetings``
     - TABLE read at power-up and after a core reset (equal), a measurement with a NaN TBL_SCALE before TABLE
       is written (NaN winds, nothing else changed), TABLE read and write during a core reset (CORE_IN_RESET,
       entry kept) and a 15 ns core reset swept across a TABLE read, RUN = 1 and RUN = 0 packets against
       detector beats, a setup write while dropped beats go by, ECC injection switched among beats
       (CNT_ECC_SINGLE exactly 8), ABORT during a pending stop (discarded, STATUS[2] kept) and just after
       the last beat (kept), CNT_ECC_SINGLE cleared at six points among events, ``scan_mode`` raised during a
       fit and dropped during the next accumulation, and two measurements at ``clk`` 12.5 ns and ``cmd_clk``
       8 ns. Then at ``clk`` 12.5 ns with ``cmd_clk`` 8 ns and at ``clk`` 5 ns with ``cmd_clk`` 40 ns: both
       resets released with ``scan_mode`` high and low (ready outputs at the first three edges), a header from
       the first cycle after a link reset (taken on the fourth edge), and 27 core resets, a link reset inside
       every third and an access cut by every third. The other resets are followed by an access whose last
       word falls on one of six ``cmd_clk`` edges around the one that follows the 34th ``clk`` edge (32nd in
       test mode). Each answer is checked against that edge, each CORE_IN_RESET header against the third
       ``cmd_clk`` edge after the last word, and SHOTS afterwards
     -
     - reset bounds at other clock periods, with ``cmd_clk`` faster and slower than ``clk``
   * - ``+test=ecc_queue``
     - 64 gates (62 of them background) by 2 shots, three measurements. After the first shot the probe inverts
       one bit in each codeword of every word of the buffer that STATUS[2] names (buffers A and B) or two bits
       in each (buffer A again), and the second shot reads them back, 1,024 events in about 512 cycles.
       CNT_ECC_SINGLE and CNT_ECC_DOUBLE must equal one count for each cycle of the reads plus 255, with the
       cycles taken from the beats and the holding register's waits seen on ``det_ready``. In the second
       measurement CNT_ECC_SINGLE is cleared while its queue drains and must end at the events still queued.
       Single errors leave the results as the model gives them, double errors make every result 0x7FC00000 and
       count the reference gate in CNT_REF_INVALID
     -
     - overflow of the ECC event queue, counter clear against an event with events still queued

The stall counts in the back-pressure run follow from the rule that a stall is counted when a hand-over finds
the other buffer taken. Every measurement there fills in about 32 cycles while a fit takes thousands, so every
hand-over from the second on finds the other buffer taken, the last one included, for the measurement that
never comes.

A slower scoreboard or arbiter gives the same results later, so the workload run also bounds the cycles. It fails
when FIT_CYCLES exceeds the cycle model's figure for two contexts (1,580 cycles per gate, :doc:`fit_engine`) by
more than 1 %, which is 1,595.8 cycles per fitted gate or 25,532 cycles for its 16 gates. The block needs 25,307
cycles there, 1,581.7 cycles per gate (FIT_CYCLES of the third and last measurement, run w1). This run's workload
differs from the cycle model's, on which the block gives 1,581.75 (:doc:`fit_engine`, Schedule).

Run times
---------

Wall time of each run on the development machine, built with Verilator's default optimization, and the simulated
time it covers, which every run prints before its verdict. The meetings and ECC queue rows are the processor times
of those runs without a mutant in the mutants check of sign-off. All fifteen runs take about 25 s together. One bench
may hold twelve runs in sign-off, so ``+test=control``, ``+test=meetings`` and ``+test=ecc_queue`` are listed as
extra benches in ``signoff/popa_fdp.toml``, the last with ``tb/accum_faults.sv`` among its files. The ``bench``
check then leaves them out, and coverage and mutants repeat them with the other twelve.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - run
     - simulated (us)
     - wall (s)
   * - ``+test=workload``
     - 689
     - 2.2
   * - ``+test=gaps``
     - 277
     - 0.8
   * - ``+test=reference``
     - 395
     - 1.4
   * - ``+test=busy``
     - 380
     - 1.3
   * - ``+test=shots``
     - 259
     - 0.9
   * - ``+test=resets``
     - 437
     - 1.3
   * - ``+test=backpressure``
     - 419
     - 1.3
   * - ``+test=ecc``
     - 335
     - 1.1
   * - ``+test=limits``
     - 706
     - 2.1
   * - ``+test=table``
     - 383
     - 1.2
   * - ``+test=registers``
     - 1399
     - 4.0
   * - ``+test=link``
     - 713
     - 2.9
   * - ``+test=control``
     - 496
     - 1.8
   * - ``+test=meetings``
     - 733
     - 2.1
   * - ``+test=ecc_queue``
     - 223
     - 0.7

The workload run prints ``FIGURE gate_cycles 1581`` with two contexts, FIT_CYCLES over FIT_GATES rounded down. It
also prints ``workload_start_ns`` and ``workload_end_ns``, the window from RUN to the last result, which the power
analysis can use to leave out the setup writes.

What is not covered
-------------------

The testbench measures no latency other than the command response time of the link run, and it checks STATUS only
when the block should be idle or running. It cannot see from the ports the cycle of a counter event or of a
register change, so it does not force a counter clear or a register read into that cycle. The collision of a
command TABLE read with a wind-step read is not forced either. The table run sends about 900 reads while the winds
of 51 gates read the table in 102 cycles, and in the current design four of the reads meet a wind-step read. A
change of the fit timing can move them, which line coverage of the wait in wind mapping would show. The link run
adds 1,537 reads during thirty fits, and in the current design five of them wait two cycles. None of them meets
the clock phase that gives the worst response time of 13 ``cmd_clk`` cycles, so the longest seen is 12. With a
20 ns ``cmd_clk`` the first packet after a link reset comes too late to find an access of the link still in the core,
so the link run checks the order of the two but cannot make the new access wait. Counter saturation is tested on
CNT_SHOT_ERROR only. The reset bounds are run at two pairs of periods besides the nominal ones, both with ``cmd_clk``
at most ten times slower than ``clk``, so the later rise of the core's ready level with a slower ``cmd_clk`` is not
run. Coverage counts the two fit contexts as one, and an invalid fit at the end decision (a center
outside the pixels) occurs only in context 0, in the limits run. Of the scan ports only the reset bypass of
``scan_mode`` is tested here, and the chains and ``shift`` mode belong to the scan shift simulation.

In the coverage check of sign-off all runs together reach 99.6 % of the RTL's lines and 99.3 % of its branches.
What they leave is either unreachable from the ports or a narrow window of timing or data:

* the default arms of the state machines of ``accum_front`` and ``bg_stage``
* the wait in the scale drain of ``bg_stage``, since the last scale product leaves the tree two cycles before
  the pass ends
* the step test on an FMA result, since the step is a multiplier result
* a rounding carry to 4.0 in ``fp_mul``, which no product of two 24-bit significands reaches
* a core reset that arrives exactly while the acknowledge of an access crosses back (the sweep in the reset run
  does not meet that window), and an infinite product of finite operands in ``fp_mul``

Mutation testing
----------------

The sign-off draw catches 29 of 30 mutants over all modules and 16 of 20 in control logic, after one mutant in
each group that its proof shows to be equivalent has been replaced. The five survivors cannot change a port in any
cycle. The sign-off proof leaves them undecided, so we give the reasons here. With each of them applied by hand to
a copy of the RTL, the ports of all eleven runs were also compared cycle by cycle with those of the design, and
they are identical.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no output changes
   * - ``bg_stage``, ``pend_buffer`` loaded in every cycle instead of with ``meas_ready``
     - ``pend_buffer`` then follows ``meas_buffer`` a cycle late, and ``meas_buffer`` changes only at a
       hand-over. A measurement that finds ``bg_stage`` idle is taken in the cycle after ``meas_ready``, when
       the late copy still holds its buffer. One that has to wait holds a buffer while ``bg_stage`` reads the
       other, so no further hand-over can come. It is taken in the idle cycle in which ``bg_stage`` frees the
       other buffer, and the next hand-over needs that buffer and at least eight more beats.
   * - ``bg_stage``, ``pend_valid`` stuck at 1 in ``clear_levels``
     - The count of background adds, ``bg_adds``, is then cleared in every idle cycle and not only in the one
       that takes a measurement. It is read through ``level_head`` only in the background adds and the scale
       pass, never in the idle state, and every measurement leaves the idle state through the cycle that
       clears it in the design as well.
   * - ``fit_check`` of the FMA, ``special`` stuck at 0 in ``nan``
     - Only the multiplier carries the step check (solve step 47), so the FMA's ``stop`` is never used. It
       does not change either. A NaN has magnitude bits above 0x7F800000 and a threshold that is not NaN has
       them at or below 0x7F800000, so the unsigned compare alone keeps a NaN from stopping the fit. A SAT
       proof of both versions of ``fit_check`` with free inputs finds no difference in ``invalid`` or
       ``stop``.
   * - ``fit_context`` of context 1, ``refill`` set to 1 instead of 0 by a load
     - A load fills the whole lookahead, so a refill in the next cycle only computes the same operation and
       state again. If the head (start step 0, a multiply into R4) issues in the cycle after the load, the
       shift decodes from the wrong stage, and the operation after the head and the state after that are
       wrong for one cycle. The new head is start step 1, which reads R4 and cannot issue in the next cycle,
       and that cycle's refill rewrites both from the right state. Neither results nor cycle counts change.
   * - ``fit_context`` of context 1, ``invalid`` inverted in the choice of ``diverted`` at the end decision
     - The mutant changes only the result field of ``diverted``, which is then the state's own field for an
       invalid fit and RESULT_NAN for a valid one. A load sets the field to RESULT_NAN, and only the wind
       phases change it, so it is RESULT_NAN in every state of the lookahead from the start to the end
       decision and both choices give the same value. A model check of ``fit_context`` alone with free inputs
       proves that the field is RESULT_NAN in those phases.

Neither ``fit_context`` mutant changes a cycle count, so a cycle bound on runs with early stops and invalid fits
would not catch them either.

Review findings R5, R6, R10 and R11 concern the layout and are covered by the flow and sign-off, not by
simulation.

Running
-------

``python3 tests/gen_cases.py`` rewrites ``tests/cases``. The testbench is built with Verilator
(``--binary --timing``) from the design files, the SRAM models and ``tb/popa_fdp_tb.sv``, and each run is the
binary started from the repository root with its plusargs and ``+period_ns=7.5``.
