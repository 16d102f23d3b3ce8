Front end
=========

The front end turns the detector stream into binary32 samples for the fit engine. ``accum_front`` takes the
beats, keeps them aligned to shots and steers each one to the bank of the buffer being filled. Each of the two
``accum_bank`` instances holds one buffer in two SRAMs and adds every beat into its word by a read-modify-write
with SEC-DED. When a measurement has all its shots, its buffer is handed to ``bg_stage``, which removes the dark
frame and the solar background, converts to binary32 and loads one gate at a time into a free fit context. The
next measurement meanwhile fills the other buffer. This is the usual split of a measurement period into
acquisition and processing that overlap on separate resources (A Light-weight Asymmetric Multi-Processing FPGA
Architecture for Real-time High-resolution LiDAR, Sections 2 and 3).

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - instance
     - contains
   * - ``accum_front``
     - ``u_front``
     - intake and holding register, beat, gate and shot counters, buffer ownership, hand-over, ECC event queue
   * - ``accum_bank``
     - ``u_bank_a``, ``u_bank_b``
     - two ``sram_256x64`` wrappers, the read-modify-write pipeline, two decoders, two encoders, 64 error bits
   * - ``bg_stage``
     - ``u_bg``
     - sequencer, multiply-add tree, level ring, conversion, brightest pixel, load interface

The SRAM macros sit inside the wrappers as ``u_sram``. Bank A holds buffer A and bank B holds buffer B.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - name in the plan
     - hierarchical name of the macro
     - holds
   * - ``u_acc0``
     - ``u_bank_a/u_sram_even/u_sram``
     - buffer A, even beats
   * - ``u_acc1``
     - ``u_bank_a/u_sram_odd/u_sram``
     - buffer A, odd beats
   * - ``u_acc2``
     - ``u_bank_b/u_sram_even/u_sram``
     - buffer B, even beats
   * - ``u_acc3``
     - ``u_bank_b/u_sram_odd/u_sram``
     - buffer B, odd beats

Beat k of a shot (k from 0 to GATES x 8 - 1) belongs to gate k / 8 and goes to the even SRAM when k is even,
at address k / 2, which is gate x 4 + (k mod 8) / 2. A 64-bit word holds two codewords, pixel 2k in bits [29:0]
and pixel 2k+1 in bits [59:30], with bits [63:60] zero.

Ports between the units
-----------------------

Every signal below is on ``clk``. The ports of ``bg_stage`` toward the fit engine are listed in :doc:`fit_engine`
(``ld_*``, ``meas_start``, ``meas_gates``) with the timing given under Loading a context.

.. list-table:: ``accum_front`` to the banks
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 2
     - one beat for bank A (bit 0) or bank B (bit 1), at most one bit set
   * - ``beat_addr``
     - 8
     - SRAM address, gate x 4 + word / 2
   * - ``beat_odd``
     - 1
     - odd beat, for the odd SRAM
   * - ``beat_first``
     - 1
     - first shot of the measurement, the pixels are written instead of added
   * - ``beat_data``
     - 32
     - the two pixels as they came from the detector

.. list-table:: ``bg_stage`` and the banks
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``rd_valid``
     - 2
     - background read of bank A (bit 0) or bank B (bit 1), one word every four cycles at most
   * - ``rd_addr``
     - 9
     - {gate, word}, word from 0 to 7
   * - ``px_valid``
     - 1
     - decoded word back, five cycles after ``rd_valid`` (one per bank)
   * - ``px_data``
     - 48
     - corrected sums, pixel 2k in [23:0] and pixel 2k+1 in [47:24]
   * - ``px_error``
     - 1
     - the gate's error bit, or a double error found by this read
   * - ``ecc_single``, ``ecc_double``
     - 2 each
     - number of codewords (0 to 2) corrected or found uncorrectable by a read, per bank, to ``accum_front``

.. list-table:: ``accum_front`` and ``bg_stage``
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``meas_ready``
     - 1
     - pulse, a filled buffer is handed over, seven cycles after its last beat was taken
   * - ``meas_buffer``
     - 1
     - the buffer handed over (0 = A), with ``meas_ready``
   * - ``meas_shots``
     - 6
     - its shot count N, with ``meas_ready``
   * - ``buffer_free``
     - 2
     - pulse from ``bg_stage`` when it has read the last word of that buffer

.. list-table:: Toward ``cfg_regs``
   :header-rows: 1
   :widths: 25 75

   * - signal
     - meaning
   * - ``ev_ecc_single``, ``ev_ecc_double``
     - one pulse per codeword corrected or found uncorrectable, by a read-modify-write or a background read
   * - ``ev_shot_error``
     - one pulse per shot of the wrong length
   * - ``ev_stall``
     - one pulse per measurement that has to wait for a free buffer
   * - ``front_active``
     - a measurement holds at least one beat, or waits for a buffer, or a beat or hand-over is on its way
   * - ``bg_active``
     - a buffer is handed over and not yet fully loaded, plus five cycles after its last ``ld_start``
   * - ``active_buffer``
     - buffer being filled, or last filled (STATUS bit 2)

Several codewords can be found in error in one cycle (two per read, one read per bank). ``accum_front`` queues
them in a saturating counter of 255 and sends one pulse a cycle, so a counter read right after a burst can lag
by the queue.

Read-modify-write and the slots
-------------------------------

Each SRAM has a read slot on alternate cycles and is written in the other. A beat that is taken is held for one
cycle in the holding register of ``accum_front``. It leaves that cycle if its SRAM's read slot comes next, and
otherwise waits one more cycle. ``det_ready`` comes from a register and is low for exactly the cycle in which
a beat waits. Because even and odd beats alternate, back-to-back beats leave one a cycle, and a gap of any length
in ``det_valid`` costs at most one waiting cycle.

For a beat taken at the rising edge that ends cycle t, the pipeline runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - what happens
   * - t + 1
     - the beat is in the holding register and leaves if its slot comes next
   * - t + 2
     - beat registers of ``accum_front`` drive the bank
   * - t + 3 (R)
     - read request at the macro pins, unless the beat belongs to the first shot
   * - t + 4
     - macro access, DOUT settles about 5.2 ns after the edge
   * - t + 5
     - read data in the wrapper register, both codewords decoded and corrected, and replaced by zero on the
       first shot
   * - t + 6
     - pixel pair added, error bit updated, events counted
   * - t + 7
     - sums encoded, ECC_INJECT applied
   * - t + 8 (W)
     - write request at the macro pins

The write-back comes five cycles after the read, an odd number, so it always lands in the other slot of the same
SRAM. A beat that waited in the holding register shifts all of this by one cycle. One gate configured gives the
shortest revisit of a word, eight beats, which is at least eight cycles after the read and three cycles after
the write. Longer shots only stretch the revisit. ``accum_bank`` carries three simulation assertions. The first
fails if a read meets a pending write-back of the same word, the second if a read and a write-back meet on one
SRAM, and the third if a beat and a background read reach one bank together.

The hand-over waits for the last write-back. ``meas_ready`` comes seven cycles after the last beat was taken, and
``bg_stage`` needs five more cycles to bring its first read to the macro pins, so that read comes three cycles
after the last write. Two hand-overs are at least eight beats apart, so the delay register is never reloaded
while it runs.

SEC-DED code
------------

Each 24-bit sum d[23:0] has six check bits c[5:0], a Hsiao (30,24) code. Stored, the check bits sit above the data
(codeword bits [29:24]). Data bit i has the column listed below, and check bit j is the XOR of every data bit
whose column has bit j set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - data bits
     - columns c5..c0
   * - 0 to 9
     - 000111, 001011, 010011, 100011, 001101, 010101, 100101, 011001, 101001, 110001
   * - 10 to 19
     - 001110, 010110, 100110, 011010, 101010, 110010, 011100, 101100, 110100, 111000
   * - 20 to 23
     - 111110, 111101, 111011, 110111

The first twenty columns are the weight-three vectors in order and the last four have weight five. The check bits
are therefore

.. code-block:: text

   c0 = d0 ^ d1 ^ d2 ^ d3 ^ d4 ^ d5 ^ d6 ^ d7 ^ d8 ^ d9 ^ d21 ^ d22 ^ d23
   c1 = d0 ^ d1 ^ d2 ^ d3 ^ d10 ^ d11 ^ d12 ^ d13 ^ d14 ^ d15 ^ d20 ^ d22 ^ d23
   c2 = d0 ^ d4 ^ d5 ^ d6 ^ d10 ^ d11 ^ d12 ^ d16 ^ d17 ^ d18 ^ d20 ^ d21 ^ d23
   c3 = d1 ^ d4 ^ d7 ^ d8 ^ d10 ^ d13 ^ d14 ^ d16 ^ d17 ^ d19 ^ d20 ^ d21 ^ d22
   c4 = d2 ^ d5 ^ d7 ^ d9 ^ d11 ^ d13 ^ d15 ^ d16 ^ d18 ^ d19 ^ d20 ^ d21 ^ d22 ^ d23
   c5 = d3 ^ d6 ^ d8 ^ d9 ^ d12 ^ d14 ^ d15 ^ d17 ^ d18 ^ d19 ^ d20 ^ d21 ^ d22 ^ d23

On a read the decoder forms the syndrome s, the stored check bits XOR the check bits of the stored data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - syndrome
     - outcome
   * - zero
     - clean
   * - a data column
     - that data bit is flipped back, counted single
   * - weight one
     - a check bit was flipped, data used as read, counted single
   * - even weight, or 101111 or 011111
     - uncorrectable, data used as read, counted double

The two weight-five syndromes in the last row match no column and mean three or more flipped bits. While
ECC_INJECT_EN is set, every write of a word of gate ECC_INJECT[13:8] XORs ECC_INJECT[5:0] into the check bits of
its lower codeword, on the first shot as well. A mask of weight one then reads as a corrected single error and a
mask of even weight as a double error. A mask of weight three equals a data column, so the decoder flips that
data bit and counts a single error (000111 flips bit 0 of the sum, for example).

A read-modify-write writes back the corrected sum with fresh check bits, so a single error does not stay in the
SRAM unless injection puts it back. An uncorrectable word is added as read and written back with fresh check bits,
which would hide it from later reads. The error bit below keeps it visible.

Error bit per gate
------------------

Each bank keeps one bit per gate (64 per bank). A read that finds a double error sets the bit of its gate, on
the read-modify-write path as well as on a background read. The first shot of a measurement clears the bit of
every gate it writes, and since it does not read, nothing sets a bit during the first shot. Set and clear happen
in the same pipeline stage, so they keep the order of the beats. ``px_error`` carries the bit (or the double
error of that very read) back with every word. ``bg_stage`` ORs it over the eight words of a gate into that
gate's ``ld_error``, and ORs it over all background gates into an error that it adds to every gate of the
measurement, because their background is then wrong. The reference gate gets ``ld_error`` the same way, which
makes the reference invalid for the fit engine.

Shots, buffers and stalls
-------------------------

After a core reset ``accum_front`` is idle and takes beats with ``det_ready`` high, dropping them. When RUN rises
it drops beats up to and including the first ``det_last`` and then starts a measurement at the next beat. The beat
counter must reach GATES x 8 - 1 exactly on a beat with ``det_last``. A ``det_last`` before that (a short shot) or
no ``det_last`` on that beat (a long shot) is a shot error. It is counted, and the measurement restarts at once at
shot 0 in the same buffer with no beat, while a long shot's remaining beats are dropped up to its ``det_last``.
Clearing RUN during that drop stops the measurement at once. It sends no result, its buffer is freed and the wrong
shot stays counted once. The beats of a wrong shot that had a place in the buffer have already been added, which is
harmless because the next good shot is a first shot and writes every word again.

A measurement takes a buffer when it starts, the other buffer than the last one if that is free. When it has
all its shots the buffer goes to ``bg_stage`` and the next measurement needs the other buffer. If that one is
still being read, the front end stalls. ``det_ready`` is low, the stall is counted once, and the next measurement
starts as soon as ``bg_stage`` frees a buffer. ``bg_stage`` holds one measurement being loaded and one waiting,
so at most two buffers are ever taken.

Clearing RUN lets a measurement that holds at least one beat run to its end, and then the front end goes idle.
One that holds no beat yet is dropped at once with its buffer. RUN cleared and set again while a measurement
runs changes nothing, since the stream is still aligned. ABORT drops the measurement being accumulated and frees
its buffer at once, whatever state it is in, including a stall, a long shot being skipped or a detector that
has stopped. A beat waiting in the holding register is dropped as well. Beats already on their way to the bank
still write into the freed buffer, which is harmless because the next measurement there starts with a first shot
and cannot start within a few cycles (RUN has to be written again).

Background stage
----------------

For each handed-over buffer ``bg_stage`` runs three passes. It reads every background gate (set in the mask and
below GATES) and sums its dark-corrected pixels. It then turns the sums into a level per range bin. Last it loads
the fitted gates (below GATES and not in the mask) into fit contexts, the reference gate first when it is one of
them, the others in ascending order. A reference gate in the mask or beyond GATES is not fitted, and no gate of
that measurement carries ``ld_ref``. Every gate below GATES is therefore read exactly once.

The arithmetic is exact integer arithmetic, with N the shot count, D[p] the dark level of pixel p, A the 24-bit
sum read from the bank, R = BG_RECIP and L[g] = GATE_LEN[g].

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - value
     - definition
     - width
     - note
   * - X[g][p]
     - A[g][p] - N x D[p]
     - 25, signed
     - never wraps
   * - B[p]
     - sum of X[g][p] over the background gates
     - 32, signed
     - modulo 2^32
   * - U[p]
     - floor((B[p] x R + 2^14) / 2^15)
     - 32, signed
     - modulo 2^32, level per bin in units of 2^-9
   * - C[g][p]
     - floor((U[p] x L[g] + 2^8) / 2^9)
     - 31, signed
     - background of the gate, rounded half up
   * - Y[g][p]
     - X[g][p] - C[g][p]
     - 32, signed
     - never wraps

With legal data the sums stay below 32 x 65535 < 2^21, so B stays below 2^27 in magnitude and, with R near
2^24 divided by the total background length, U stays below 2^30. The wrap of B and U modulo 2^32 can only show
with a corrupt sum or an R far above that, and is part of the definition so that the model still matches.

Y is converted to binary32 with round to nearest even. Zero gives +0, and every other value is a normal number,
exact up to 2^24 in magnitude. The brightest pixel is the first index of the largest Y (signed compare), so a tie
goes to the lower index, and it is clamped to 1..14 for the three-point start.

As an example take one shot, dark level 10 on every pixel, background gates 0 and 1 of lengths 100 and 60 with
pixels 410 and 250, and a fitted gate of length 40 whose pixel 0 reads 1000. Then B = 400 + 240 = 640 and software
writes R = round(2^24 / 160) = 104858. U = floor((640 x 104858 + 16384) / 32768) = 2048, which is 4.0 counts per
bin. C = floor((2048 x 40 + 256) / 512) = 160, Y = 990 - 160 = 830 and the sample is 0x444F8000.

All products come from one multiply-add tree, a 32-bit signed operand times an 8-bit unsigned one plus a rounding
row and a 32-bit addend row, compressed by 3:2 counters to two rows in the first stage and added in the second.
The dark term is formed as ~D x N + N + A, which equals A - N x D, so X needs no adder of its own. U is formed in
three steps from the low byte of R upward, t0 = B x R[7:0] + 2^14, then t1 = B x R[15:8] + floor(t0 / 2^8),
then U = 2B x R[23:16] + floor(t1 / 2^7). This equals the definition above exactly. The sixteen levels live in a
ring of registers that every pass steps through in pixel order, one step per pixel, so the pixel in hand is
always at the head. The ring is not cleared. The first background gate adds to zero, and with no background gate
the level pass multiplies zero.

A background gate word arrives every four cycles and its two dark products take two of them. A fitted gate word
also needs the two level products, so the tree is busy every cycle while a gate loads. A gate takes 32 cycles of
reads and about 45 cycles until its ``ld_start``. The level pass takes 12 cycles per pixel, 192 in all.

Loading a context
-----------------

At the start of the fitted gates ``bg_stage`` sends ``meas_start`` for one cycle with ``meas_gates``, the number
of fitted gates, also when that number is zero. Before each gate it waits for a context with ``ld_ctx_ready``
high and takes the lowest one. It reads the gate and sends its sixteen samples with ``ld_valid``, ``ld_ctx`` and
``ld_pixel``, two pixels in consecutive cycles every four cycles. ``ld_start`` follows in the cycle after pixel
15, with ``ld_gate``, ``ld_peak``, ``ld_ref`` and ``ld_error`` valid in that cycle and ``ld_ctx`` unchanged. It
looks at ``ld_ctx_ready`` again four cycles after ``ld_start`` at the earliest, so the fit engine must have
dropped the ready bit of the loaded context by then. ``bg_active`` stays high until five cycles after the last
``ld_start`` of a measurement, so ``fit_active`` must rise within that time to keep BUSY set without a gap.
``buffer_free`` comes in the same cycle as ``bg_active`` falls.

Activity and reset
------------------

``front_active`` covers a measurement from its first beat until the cycle of ``meas_ready``, and ``bg_active``
starts in the next cycle, so BUSY has no gap at the hand-over. After ABORT ``front_active`` falls within two
cycles even when the detector has stopped in mid-shot, unless the hand-over of an earlier measurement is still
under way, which takes at most seven cycles.

The control registers of all three units are reset asynchronously by the core reset. ``det_ready`` is low while
it is asserted and rises at the first clock edge after it ends. The measurement being accumulated, a measurement
waiting in ``bg_stage``, the gate being loaded and the queued ECC events are lost. The SRAM contents, the level
ring and the datapath registers are not reset. Nothing depends on them, because the first shot writes every word
before any read and the first background gate writes the ring. After the reset the detector stream is dropped up
to and including the first ``det_last`` once RUN is set.

Verification
------------

``model/accum.py`` and ``model/background.py`` are the bit-exact models, and ``model/test_front.py`` checks them
(every single and double flip of the code, binary32 conversion against the host's float rounding, ties, the
rounding bound of the background correction, the example above). The unit testbench ``tests/units/front_tb.sv``
runs ``accum_front``, both banks and ``bg_stage`` with a simple fit-context sink against vectors that
``tests/units/front_vectors.py`` writes from the models. It compares every sample, peak, reference and error flag
and the four event counts bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - covers
   * - ``one_gate_one_shot``
     - first-shot writes only, random gaps
   * - ``one_gate_32_shots_*``
     - revisit after eight beats, back to back, with one-cycle gaps after every third beat, with random gaps
   * - ``gates64_background``, ``gates64_shots32``
     - 64 gates, background gates, dark frame, full-scale sums
   * - ``shot_length``
     - short and long shots and restarts
   * - ``ecc_*``
     - injected single, double (fitted, background and reference gate) and weight-three masks, and an error bit
       cleared by the next first shot in the same buffer
   * - ``peak_ties``, ``negative_values``
     - ties, pixel 0 and 15 as brightest, negative corrected values
   * - ``conversion_rounding``
     - a background gate of length 1 scaled to gates of length 255, corrected values near -2^28 that round,
       ties among them
   * - ``reference_*``, ``all_background``
     - reference in the mask or beyond GATES, a measurement with no fitted gate
   * - ``run_and_abort``
     - RUN cleared and set mid-measurement, ABORT mid-shot, a stopped detector and endless wrong shots
   * - ``reset_mid_shot``
     - core reset at beat 300 of a 512-beat shot with a beat held through the reset
   * - ``stall``
     - both buffers taken, ``det_ready`` low, one stall counted
