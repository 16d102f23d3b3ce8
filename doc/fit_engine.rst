Fit engine
==========

The fit engine ``fit_engine`` (instance ``u_fit``) fits a Lorentzian to the 16 pixels of every range gate and maps
its center to line-of-sight wind through the response table. Each gate is fitted by Gauss-Newton iterations from a
three-point parabola around its brightest pixel. Up to ``NUM_CONTEXTS`` gates (1 to 3, planned 2) are in flight at
once. Each has its own 16 registers, 16-word sample buffer and 16-word pixel scratch, and all of them share one
``fp_fma`` and one ``fp_mul`` (:doc:`arithmetic`). A hard-wired sequencer issues every gate's fixed operation
sequence in order, so the results are bit-exact against ``model/fit.py`` by construction, and the cycle model
``model/schedule.py`` issues the same sequence cycle by cycle.

.. list-table:: Submodules
   :header-rows: 1
   :widths: 22 78

   * - instance
     - function
   * - ``u_seq``
     - ``fit_sequencer``: the contexts (``fit_context``), the unit arbiter, the result writer, the wind lock and the
       measurement bookkeeping (``fit_measure``)
   * - ``u_regfile``
     - ``fit_regfile``: 16 x ``NUM_CONTEXTS`` entries of 32 bits, three FMA and two multiplier read ports, one write
       port per unit
   * - ``u_samples``
     - ``fit_samples``: sample buffers and pixel scratch, one read port each
   * - ``u_operand``
     - ``fit_operand``: operand select and the operand registers of both units
   * - ``u_fma``, ``u_mul``
     - ``fp_fma`` (five stages) and ``fp_mul`` (three stages, with the reciprocal seed)
   * - ``u_wind``
     - ``wind_map``: reference state and table base per measurement parity, table index and fraction, the two
       table reads, ``u_tbl`` (``sram_256x32``) shared with the command link

Ports
-----

All ports are on ``clk``. The load and result ports follow the background stage and ``result_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, reset (asynchronous assert)
   * - ``scan_mode``
     - in
     - 1
     - holds the register-file and buffer clock gates open
   * - ``cfg``
     - in
     - ``cfg_t``
     - uses ``fit_threshold``, ``tbl_scale`` and ``tbl_offset``
   * - ``ld_ctx_ready``
     - out
     - N
     - context idle and free for loading, low from its first ``ld_valid`` until its gate has been written
   * - ``ld_valid``, ``ld_ctx``, ``ld_pixel``, ``ld_data``
     - in
     - 1, 2, 4, 32
     - one binary32 sample into the sample buffer of context ``ld_ctx``
   * - ``ld_start``, ``ld_gate``, ``ld_peak``, ``ld_ref``, ``ld_error``
     - in
     - 1, 6, 4, 1, 1
     - after pixel 15: the gate starts in context ``ld_ctx`` with its peak pixel (1..14), reference and error flags
   * - ``meas_start``, ``meas_gates``
     - in
     - 1, 7
     - before the first gate of a measurement, with its number of fitted gates (0 allowed)
   * - ``rs_valid``, ``rs_gate``, ``rs_wind``, ``rs_center``, ``rs_width``, ``rs_amp``
     - out
     - 1, 6, 32 x 4
     - one gate's four results, taken when ``rs_ready`` is high in the same cycle
   * - ``rs_meas``
     - out
     - 1
     - measurement parity of the write or of ``meas_end``, from a register
   * - ``rs_ready``
     - in
     - 1
     - result buffer half ``rs_meas`` is free and no write is pending
   * - ``meas_end``
     - out
     - 1
     - all gates of measurement ``rs_meas`` are written, in the order the measurements started
   * - ``tbl_cmd_req``, ``tbl_cmd_write``, ``tbl_cmd_addr``, ``tbl_cmd_wdata``
     - in
     - 1, 1, 8, 32
     - table access from ``cfg_regs``, ``tbl_cmd_req`` held until ``tbl_cmd_done``
   * - ``tbl_cmd_done``, ``tbl_cmd_rdata``
     - out
     - 1, 32
     - one-cycle pulse with the read data, two cycles after the access cycle
   * - ``ev_fit_invalid``, ``ev_ref_invalid``, ``ev_tbl_clamp``
     - out
     - 1
     - event pulses, one a cycle; events of one cycle are spread over the following cycles
   * - ``fit_active``
     - out
     - 1
     - a context is busy or a measurement has not ended
   * - ``perf_valid``, ``perf_cycles``, ``perf_gates``
     - out
     - 1, 32, 7
     - the cycle after ``meas_end``: cycles from the first ``ld_start`` to the last result write, and the gates

Results
-------

The fitted function is a Lorentzian in the pixel position x = 0..15,

    f(x) = A / (1 + k^2 (x - c)^2)

with center c in pixels, amplitude A (the peak height, in sample units) and k = 1/w, where w is the half width at
half maximum in pixels. The engine iterates on the offset o = c - p from the peak pixel p, on k and on A, and reports
these four values.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - result
     - value
   * - center
     - c = p + o, in pixels, within 0..15
   * - width
     - w = 1/k, half width at half maximum in pixels
   * - amplitude
     - A, the peak height
   * - wind
     - the table interpolated at TBL_OFFSET + TBL_SCALE * (c - c_ref), with c_ref the reference gate's center

An invalid fit reports 0x7FC00000 for all four values. A gate loaded with ``ld_error`` is not fitted, reports
0x7FC00000 for all four values, and is not counted as an invalid fit. When the reference of a measurement is invalid,
every gate of that measurement reports 0x7FC00000 as wind without table reads and keeps its other three results.

Algorithm
---------

Every operation below is one fp_fma (``fma(a, b, c)`` = a*b + c), fp_mul (``mul(a, b)``) or seed operation, in the
order of ``model/fit.py``. The reciprocal ``recip(d)`` is the seed with two Newton-Raphson steps,
``r = seed(d)``, ``h = fma(-d, r, 2)``, ``r = mul(r, h)``, ``h = fma(-d, r, 2)``, ``r = mul(r, h)``. With the 7.8-bit
seed the result is within two units in the last place.

Parabola start
~~~~~~~~~~~~~~

With a = y[p-1], b = y[p] and d = y[p+1], the vertex offset of the parabola through the three samples is
o = (a - d) / (2 (a - 2b + d)), the three-point peak interpolation of the reference document *A Real-Time Edge
Accelerator for Coherent Doppler Wind Lidars*, section 5.1. Its peak value is the first amplitude. For a Lorentzian
centered on p the curvature gives w^2 exactly as -2 A / (a - 2b + d) - 1, and we take this as the first width. Since
k = 1/sqrt(w^2) needs no exact value at the start, one Heron step from 2, a reciprocal and one Newton step for the
inverse square root give it to about 1 %.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - operation
   * - 1
     - ``a1 = mul(a, 1)``, ``n = fma(a1, 1, -d)``, ``s = fma(a1, 1, d)``, ``nh = mul(n, 0.5)``
   * - 2
     - ``g = fma(b, -2, s)``, the curvature, must be finite and negative
   * - 3
     - ``nq = mul(n, -0.25)``, ``ig = recip(g)``
   * - 4
     - ``o = mul(nh, ig)``, finite, ``m = mul(ig, -2)``
   * - 5
     - ``A = fma(o, nq, b)``, positive, ``v = fma(A, m, -1)`` (w^2), positive
   * - 6
     - ``e = fma(v, 0.25, 1)``, ``hv = mul(v, -0.5)``, ``k0 = recip(e)``
   * - 7
     - ``z = fma(hv, mul(k0, k0), 1.5)``, ``k = mul(k0, z)``, positive, ``shift = mul(k, o)``

Gauss-Newton iteration
~~~~~~~~~~~~~~~~~~~~~~

With u = k (x - p - o), r = 1/(1 + u^2) and t = r^2 the Jacobian columns of f in (A, o, k) are r, 2 A k t u and
-(2 A / k) (r - t). They span the same space as r, t and t u, so we solve the normal equations in that basis and map
the solution back. The identity r (1 + u^2) = 1 gives t^2 u^2 = r t - t^2, so the last diagonal sum needs no pixel
work. The right-hand side J'(y - A r) is formed from sums against the samples, and the odd sums are accumulated with
the position X = x - p as weight and shifted to the center afterwards. An iteration takes 219 FMA and 105 multiplier
operations.

Pass 1 runs the 16 reciprocal chains and leaves r in the pixel scratch, with q kept there in between.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - pixel
     - operation
   * - x
     - ``kd = fma(X, k, -shift)``, ``q = fma(kd, kd, 1)`` into the scratch, ``scr[x] = recip(q)``

Pass 2 reads r from the scratch and the sample y, and accumulates eight sums in pixel order from +0.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - pixel
     - operation
   * - x
     - ``t = mul(r, r)``, ``g = mul(t, X)``, ``S00 += r r``, ``S01 += r t``, ``S11 += t t``, ``RY += r y``,
       ``TY += t y``, ``XS01 += r g``, ``XS11 += t g``, ``XTY += g y`` (each ``+=`` is one ``fma``)

The solve forms the odd sums, the right-hand side, the cofactors of the symmetric matrix, the determinant by its
last column and the adjugate times b. One reciprocal of A k det gives all three steps.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - operation
   * - 1
     - ``S02 = fma(-shift, S01, mul(k, XS01))``, ``S12 = fma(-shift, S11, mul(k, XS11))``,
       ``GY = fma(-shift, TY, mul(k, XTY))``
   * - 2
     - ``b0 = fma(-A, S00, RY)``, ``b1 = fma(-A, S01, TY)``, ``b2 = fma(-A, S02, GY)``, ``S22 = fma(-S11, 1, S01)``
   * - 3
     - ``C02 = fma(S01, S12, -mul(S02, S11))``, ``C12 = fma(S01, S02, -mul(S00, S12))``,
       ``C22 = fma(S00, S11, -mul(S01, S01))``
   * - 4
     - ``C00 = fma(-S12, S12, mul(S11, S22))``, ``C01 = fma(S02, S12, -mul(S01, S22))``,
       ``C11 = fma(-S02, S02, mul(S00, S22))``
   * - 5
     - ``det = fma(S22, C22, fma(S12, C12, mul(S02, C02)))``, must be finite and positive
   * - 6
     - ``v0 = fma(C02, b2, fma(C01, b1, mul(C00, b0)))``, ``v1`` and ``v2`` likewise with (C01, C11, C12) and
       (C02, C12, C22)
   * - 7
     - ``ak = mul(A, k)``, ``R = recip(mul(ak, det))``, ``h2 = mul(v2, 0.5)``
   * - 8
     - ``step = mul(h2, R)``, ``o = fma(h2, R, o)``, finite
   * - 9
     - ``k = fma(mul(mul(v1, mul(k, k)), 0.5), R, k)``, positive
   * - 10
     - ``A = fma(fma(v0, 1, v1), mul(ak, R), A)``, positive, ``shift = mul(k, o)``

The fit stops after six iterations, or after the iteration whose center step satisfies abs(step) < FIT_THRESHOLD.
The compare is unsigned on the magnitude bits, so a threshold of 0, a negative threshold or a NaN never stops early.
The update of the stopping iteration is kept.

End and wind
~~~~~~~~~~~~

At the end ``w = recip(k)`` and ``c = fma(p, 1, o)``, which must lie in 0..15 (-0 counts as 0). When the reference
gate ends valid it forms the table base of its measurement, ``base = fma(-c, TBL_SCALE, mul(TBL_OFFSET, 1))``. Every
valid gate with a valid reference then maps its center as below, the reference gate included. The reference maps
through the same operations, so its position is TBL_OFFSET up to the rounding of base. With TBL_OFFSET 0 it is
the rounding error of c x TBL_SCALE, which can lie below 0 and is then clamped like any other position.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - operation
   * - 1
     - ``pos = fma(c, TBL_SCALE, mul(base, 1))``
   * - 2
     - NaN ``pos``: wind = 0x7FC00000, no table reads. ``pos`` < 0 (below -0): index 0, fraction 0, clamp.
       ``pos`` >= 255 (infinity included): index 254, fraction 1.0, clamp. Otherwise index = floor(pos) and
       fraction = pos - index, exact (+0 when pos is whole).
   * - 3
     - ``t0 = mul(T[index], 1)``, ``d = fma(-t0, 1, T[index+1])``, ``wind = fma(fraction, d, t0)``

Invalid conditions
~~~~~~~~~~~~~~~~~~

A fit is invalid when the curvature is not finite and negative, when w^2, A or k after the start or after any
update is not finite and positive, when the offset is not finite, when the determinant is not finite and positive,
or when the final center lies outside 0..15. The sequencer tests each of these values as it leaves its unit and
ends the fit at the next decision point, at the start of an iteration or after the end steps. An invalid reference,
a reference loaded with ``ld_error``, and a measurement whose first gate is not a reference all make the reference of
that measurement invalid.

Numerical quality
~~~~~~~~~~~~~~~~~

``model/test_fit.py`` fits 200 Lorentzians with widths 1.5 to 4 pixels, centers 3 to 12, amplitudes 1e3 to 1e5 and
1 % Gaussian noise, and compares with a float64 Levenberg-Marquardt fit to the same binary32 samples. After six
iterations the largest center difference is 1.4e-6 pixel, and width and amplitude agree to better than 1e-3 relative.

Schedule
--------

Each context issues its sequence in order, one operation a cycle. The sequencer grants the FMA to one ready context
and the multiplier to one ready context each cycle. Pass-2 operations have the lowest priority, since a context in
pass 2 has plenty of independent work, and among equals the context that has been longest in its current phase
wins. The contexts then drift apart in phase. In the model run below, two contexts spend 99 % of the time in
different phases, mostly one in pass 2 while the other runs the latency-bound pass 1 or solve, and the pass 2 fills
the FMA slots that the other leaves. A decision step (iteration start, end check, reference wait, table wait) takes the
context's cycle without a unit. A result write takes both units' operand ports for one cycle.

Each context looks two operations ahead of its head, and it takes every decision the way a valid fit takes it
(the next iteration or the end after six, the table base for a reference, a valid reference, a table position that
is not NaN). A decision that goes the other way (an invalid fit, an early stop, an invalid reference or a NaN
position) refills the lookahead. Its next operation is then seen a cycle later and can issue three cycles after the
decision instead of one, and the cycle model charges the same delay. The sustained workload never takes such a
turn, so its figures below are the same as without the lookahead.

The loops are software-pipelined. Pass 1 has a body of seven operations over six stages, so six pixels are in flight,
each with a pair of registers (kd and h share one, the reciprocal the other) chosen by pixel modulo 6, and q in the
scratch. Pass 2 has a body of ten operations over two stages, with t and g in two registers each chosen by pixel
parity. Steps whose pixel is outside 0..15 are skipped without a cycle. The registers are allocated as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - registers
     - contents
   * - R0 to R3
     - o, k, A, shift = k o, kept across iterations
   * - R4 to R15 in pass 1
     - six pixel pairs (kd or h, reciprocal)
   * - R4 to R11 in pass 2
     - S00, S01, XS01, S11, XS11, RY, TY, XTY
   * - R12 to R15 in pass 2
     - t and g of even and odd pixels
   * - R4 to R15 in the solve
     - sums, cofactors, determinant and reciprocal, reused as values die
   * - R4, R8 at the end
     - width and wind, read with R0 (center) and R2 (amplitude) by the result write

The cycle model runs four measurements of 16 gates back to back, every fit at six iterations, with a gate loaded in
40 cycles into the lowest free context. The figure is the span of the third measurement, from its first ``ld_start``
to its last result write, divided by its 16 gates. The fit engine's unit testbench measures the same span on the
fit engine alone, fed the same way. The block column is what the whole block gives at its ports on this workload
(GATES 16, REF_GATE 0, no background gate, SHOTS 1, FIT_THRESHOLD 0, ``res_ready`` held high), FIT_CYCLES of the
third measurement over its 16 gates, with ``NUM_CONTEXTS`` set to each value (run w1). In the block the gates
come from the background stage instead of one every 40 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 26 26

   * - contexts
     - model (cycles per gate)
     - fit engine alone (cycles per gate)
     - block (FIT_CYCLES, cycles per gate)
     - FMA busy (model, whole run)
   * - 1
     - 2,544
     - 2,544
     - 40,799, 2,549.9
     - 52 %
   * - 2
     - 1,580
     - 1,580
     - 25,308, 1,581.75
     - 85 %
   * - 3
     - 1,547
     - 1,546
     - 24,676, 1,542.25
     - 95 %

A gate needs 1,331 FMA and 650 multiplier operations, so two contexts keep the FMA about 90 % busy between gate
starts. A third context adds little, because the span of a measurement includes the latency of its last gates.

Pipeline and bypass
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - cycles
     - work
   * - issue
     - 1
     - arbitration among the heads' registered readiness, one-hot operand selects into the issue registers
   * - operand
     - 1
     - register-file read, bypass from both unit output registers, scratch, sample, immediate or 1.0, into the
       operand registers
   * - FMA
     - 5
     - ``fp_fma``, the last stage being its output register
   * - multiply
     - 3
     - ``fp_mul``
   * - write-back
     - 1
     - the unit output register writes the register file, the scratch or wind mapping at the end of this cycle

The unit output register serves as the write-back register, so there are two bypass sources. An operation issued in
cycle 0 on the FMA can feed a dependent issued in cycle 6, which reads the FMA output in its operand cycle 7. From
cycle 7 on the dependent reads the register file. For the multiplier the distance is 4. Each register of each context
has a 3-bit count loaded with 6 or 4 at issue, and a source or destination is ready when its count is at most 1. A
count of exactly 1 selects the bypass of the unit that wrote the register, so the operand stage never compares
addresses.

The issue decision starts from flops. In the cycle before, each context works out whether its head, or the operation
after it if the head leaves now, will be ready, from the counts that will still be above 1 and from the head's own
destination, and registers one ready bit per unit. The late issue signal then only selects between the two. The
arbiter's priority is registered the same way from the next age order and phases, and the scratch and sample port
use of each head is kept in flops beside it. The state after the following operation is stepped and decoded in
different cycles, so no path both steps and decodes a state.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - hazard
     - handling
   * - read after write
     - the count per register, with the bypass at the first ready cycle
   * - write after write
     - a destination must be ready like a source, so two writes of one register leave the units in order
   * - write after read
     - none needed: issue is in order, reads happen the cycle after issue and writes at least five cycles later
   * - scratch word
     - a pending bit per word, set at issue and cleared by the write, checked for reads and writes
   * - fit decisions
     - a count of checked operations in the units per context, the decision waits until it is zero
   * - scratch and sample ports
     - one word each a cycle, a multiplier operation that needs the port the FMA winner uses waits
   * - reference wait
     - the wind steps wait until the reference of their measurement has ended, valid or not
   * - table words
     - a lock held from the reference wait until the last table word is read, one gate at a time
   * - measurement parity
     - a measurement cannot start loading while the measurement two back has results to write, and measurements end
       in the order they started
   * - result port
     - the writer candidate drives ``rs_meas`` from a register a cycle before the write, and a write waits for
       ``rs_ready`` and the previous write

Table port
----------

Wind reads have priority on ``u_tbl``. The split of a position takes one cycle after its capture from the FMA output,
the two reads follow in the next two cycles, and the words are held two cycles later. A command access takes the
first cycle without a wind read, and ``tbl_cmd_done`` pulses two cycles after it with the read data. The engine
ignores ``tbl_cmd_req`` for those two cycles, so ``cfg_regs`` must drop it the cycle after ``tbl_cmd_done``.

Size and timing
---------------

These figures come from a synthesis of ``fit_engine`` alone with hierarchy kept, mapped to the slow library
(1.08 V, 125 C) with an area-recovering ABC script, and from OpenSTA on the unplaced netlist at 7.5 ns with 0.25 ns
uncertainty and 5 % late derate. They are estimates until the flow's placed figures replace them.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - instance
     - cells, N = 1
     - cells, N = 2
     - cells, N = 3
     - flops at N = 2
   * - ``u_regfile``
     - 3,222
     - 6,509
     - 9,791
     - 1,024
   * - ``u_samples``
     - 2,579
     - 5,223
     - 7,852
     - 2,048
   * - ``u_seq``
     - 4,400
     - 7,824
     - 11,103
     - 1,081
   * - ``u_operand``
     - 1,591
     - 1,571
     - 1,589
     - 194
   * - ``u_wind``
     - 951
     - 951
     - 951
     - 248
   * - ``u_fma``, ``u_mul``
     - 15,967
     - 15,951
     - 15,916
     - 935
   * - total
     - 28,734
     - 38,055
     - 47,230
     - 5,530

At two contexts the longest register-to-register path is 6.26 ns, in ``fp_fma``. The longest path of ``u_seq`` is
4.34 ns at two and three contexts (4.41 ns at one), from the lookahead state through the decode into the following operation, and the
path from the registered readiness through the arbiter into the context state takes 3.80 ns (4.16 ns at three
contexts). The register-file read into an operand register takes 2.05 ns, the bypass from the FMA output 1.16 ns,
the scratch read 2.12 ns and the write-back into the register file 1.14 ns.

Verification
------------

``model/test_fit.py`` checks the accuracy above, the reciprocal, the invalid and stop cases, the table split and
the agreement of the scheduled sequence with ``model/fit.py`` at one to three contexts. ``tests/units/run_fit.sh``
runs ``tests/units/fit_engine_tb.sv`` on the cases written by ``tests/units/fit_vectors.py`` at one, two and three
contexts. The bench loads the table through the command port, loads gates like the background stage, takes results
like ``result_out``, reads the table during the fits and compares all four results of every gate bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - contents
   * - normal
     - two measurements of 8 gates, table reads with random gaps
   * - early_stop
     - FIT_THRESHOLD 1e-3
   * - invalid
     - edge-peaked and flat-topped (saturated) references, invalid other gates, then a normal measurement
   * - errors
     - ``ld_error`` on a gate and on a reference, a measurement without reference, an empty measurement
   * - clamp
     - table positions below 0 and at or above 255
   * - nan_position
     - TBL_SCALE infinite, every position NaN
   * - commands
     - table reads back to back against the wind reads
   * - backpressure
     - a result buffer half that stays full for 20,000 cycles after ``meas_end``, loads with random gaps
   * - workload
     - four measurements of 16 gates, cycles per gate against the model
