Popa-FDP interface
==================

Popa-FDP takes detector pixels on a 32-bit stream, accumulates a measurement of 1 to 32
shots, fits every range gate and sends per-gate wind, center, width and amplitude on a
32-bit result stream. It is configured and read back over a 16-bit command link that runs on
its own clock. This document gives what is seen at the ports and in the registers, in enough
detail to verify the block from it. Everything not stated here as fixed (latencies, the
cycle in which a bit changes) is free within the rules given.

Ports
-----

A transfer on any valid/ready port happens on a rising clock edge where valid and ready are
both high. A source never drops valid before its transfer and holds its data meanwhile. The
only exceptions are the block's own outputs at a reset of the logic behind them:
``res_valid`` falls without a transfer at a core reset, and ``cmd_tx_valid`` at a command
link reset. A ready may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously, released on ``clk``
   * - ``det_data``
     - in
     - 32
     - ``clk``
     - Two unsigned 16-bit pixels, [15:0] is pixel 2k and [31:16] is pixel 2k+1
   * - ``det_valid``
     - in
     - 1
     - ``clk``
     - Detector beat valid
   * - ``det_last``
     - in
     - 1
     - ``clk``
     - Last beat of a shot
   * - ``det_ready``
     - out
     - 1
     - ``clk``
     - Detector beat accepted, driven by a register
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - Result beat (binary32), driven by a register
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid, driven by a register
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Last beat of a measurement, driven by a register
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat accepted, goes into a skid buffer
   * - ``cmd_clk``
     - in
     - 1
     -
     - Command link clock, 20 ns, asynchronous to ``clk``
   * - ``cmd_rst_n``
     - in
     - 1
     -
     - Command link reset, active low, asserted asynchronously, released on ``cmd_clk``
   * - ``cmd_rx_data``
     - in
     - 16
     - ``cmd_clk``
     - Received packet word
   * - ``cmd_rx_first``
     - in
     - 1
     - ``cmd_clk``
     - Marks the first word (header) of a packet
   * - ``cmd_rx_valid``
     - in
     - 1
     - ``cmd_clk``
     - Received word valid
   * - ``cmd_rx_ready``
     - out
     - 1
     - ``cmd_clk``
     - Received word accepted, driven by a register
   * - ``cmd_tx_data``
     - out
     - 16
     - ``cmd_clk``
     - Response word, driven by a register
   * - ``cmd_tx_first``
     - out
     - 1
     - ``cmd_clk``
     - Marks the first word of a response, driven by a register
   * - ``cmd_tx_valid``
     - out
     - 1
     - ``cmd_clk``
     - Response word valid, driven by a register
   * - ``cmd_tx_ready``
     - in
     - 1
     - ``cmd_clk``
     - Response word accepted
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. It bypasses the reset synchronizers and holds the
       clock gates open
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chains 0 to 6 are on ``clk`` and chain 7 is on ``cmd_clk``. The
       flow stitches the chains, and their lengths are listed under Scan in
       ``doc/integration.rst``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Clocks and resets
-----------------

The two clocks are asynchronous. Each reset is asserted asynchronously and released through
two flip-flops on its own clock, so the logic leaves reset on the second rising edge of its
clock after the reset input rises. Either reset can be applied at any time, for any length
(a pulse shorter than a clock period included). The two resets are independent. When they
overlap, in either order, each side behaves as described below for its own reset alone.

No port accepts a transfer while the logic behind it is in reset. During a core reset
``det_ready`` and ``res_valid`` are low. During a command link reset ``cmd_rx_ready`` and
``cmd_tx_valid`` are low. Both ready outputs come from registers and are high once the logic
behind them is out of reset and idle, so ``det_ready`` rises on the third rising edge of ``clk``
after ``rst_n`` rises, and ``cmd_rx_ready`` on the third rising edge of ``cmd_clk`` after
``cmd_rst_n`` rises.

In test mode (``scan_mode`` high) both reset inputs bypass their synchronizers and act on the
logic directly. The logic then leaves reset as soon as the input rises, and the two ready
outputs rise on the first rising edge of their clock. Test mode also holds the clock gates of
the fit engine open, so its register file and buffers load on every cycle and a fit in
progress gives undefined results. ``scan_mode`` should therefore change only while the block
is idle or in reset.

``scan_mode`` reaches only the two reset synchronizers and the clock gates of the fit
engine's register file and sample buffer. If it changes while fits are in progress, the four
values of those gates are undefined, and so are the CNT_FIT_INVALID, CNT_REF_INVALID and
CNT_TBL_CLAMP counts and the FIT_CYCLES value that they give. The number of results, their
order, ``res_last``, CNT_MEAS_DONE, the accumulation buffers, the registers and TABLE are not
affected. If it changes while a reset is being released, the release moves by up to two
cycles of that clock.

The reset bounds are counted in cycles of the clock that sets them, and they hold at any pair of
periods for which ``cmd_clk`` is at most ten times slower than ``clk``, a little less in test mode
(see Core reset alone). The
figures in nanoseconds beside them are examples at the nominal periods (7.5 ns on ``clk``, 20 ns on
``cmd_clk``). The response times under Command link are counted in ``cmd_clk`` cycles but include
work on ``clk``, so they are given for the nominal periods only.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset stops both streams at once. The measurement being accumulated, the
measurements being fitted and the results not yet sent are lost, and ``res_valid`` falls
without a transfer. Every register returns to its reset value. The response table (TABLE)
is not reset and keeps its contents.

The command link keeps running. An access that reaches the core while it is in reset is
answered CORE_IN_RESET and is not carried out, whatever its address, so an unknown address
or a write to a read-only register is also answered CORE_IN_RESET. Only a header with bits
[14:12] not 0 is still answered BAD_ADDRESS, because the link checks those bits itself. An
access that was already inside the core when the reset arrived is either carried out before
the reset or not at all, and the only lasting trace of one carried out is a TABLE write,
since the registers are reset anyway. It is answered OK if its acknowledge crossed back
before the reset, else CORE_IN_RESET. Software that gets CORE_IN_RESET for a TABLE write
should therefore repeat the write.

A request that was raised before a core reset is never carried out after it. After the
reset the core keeps its ready level low for 31 ``clk`` cycles and then until it has seen
the command side's request low. The command side withdraws its request at the latest on the
third rising edge of ``cmd_clk`` after ``rst_n`` falls, and the core can raise its ready level
from the third rising edge of ``clk`` after that, so even a request raised while the reset was
on its way is answered CORE_IN_RESET and is dropped. The 31 cycles cover this withdrawal as
long as three ``cmd_clk`` periods are at most 30 ``clk`` periods (28 in test mode), that is with
``cmd_clk`` up to ten times slower than ``clk``. At the nominal periods the 31 cycles are 232 ns
and the withdrawal takes at most 83 ns. The request is then always low in time, so the ready
level rises on the 34th rising edge of ``clk`` after ``rst_n`` rises, or on the 32nd in test
mode. With a slower ``cmd_clk`` it rises on the third rising edge of ``clk`` after the request
falls, if that comes later.

While ``cmd_tx_ready`` is high, an access whose last word is transferred while the core is in
reset or before its ready level has risen has its CORE_IN_RESET header transferred on the
third rising edge of ``cmd_clk`` after that word (see the example under Command link).

An access whose last packet word (the header of a read, the second data word of a write) is
transferred on or before the first rising edge of ``cmd_clk`` after that ``clk`` edge is
answered CORE_IN_RESET and is not carried out. An access whose last word is transferred on a
later edge is carried out normally. Every access whose last word is transferred more than 34
``clk`` periods and one ``cmd_clk`` period after ``rst_n`` rises is therefore carried out (32 ``clk``
periods and one ``cmd_clk`` period in test mode), which is 275 ns (260 ns) at the nominal periods.

After a core reset RUN is 0, so detector beats are dropped until RUN is set, and the first
measurement then starts on a shot boundary (see Detector stream).

Command link reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

A command link reset leaves the core running and every register unchanged. A packet that
was being received is dropped. An access is handed to the core on the transfer of its last
packet word. One that had been handed over is carried out whole or not at all, never in part,
and its response is not sent. A response that was being sent is cut off, and ``cmd_tx_valid``
falls without a transfer.

After the reset ``cmd_rx_ready`` rises on the third rising edge of ``cmd_clk``, and the link
discards received words until one marked first. A packet sent from the first cycle after
the reset, header marked first, is taken and answered normally. Its access reaches the core
only after the core has finished the access that the reset cut off, so that one is carried
out before the new one or not at all.

Detector stream
---------------

A shot is GATES x 8 beats (16 pixels a gate, two a beat), with ``det_last`` on its last
beat. The beats come gate by gate, so beat 8g + k carries pixels 2k and 2k+1 of gate g, and
DARK[p] applies to pixel p of every gate. A measurement is SHOTS shots.

Writing RUN = 1 while acquisition is stopped starts it at the next shot boundary. Beats are
discarded up to and including the first ``det_last`` transferred from the second rising
edge of ``clk`` after the edge on which the core sets RUN. The core sets RUN between the
last word of the write packet and its response header, so a ``det_last`` transferred after
the response header ends the discard unless an earlier one has. For a ``det_last``
transferred between the last packet word and the response header the order is free, so it
either ends the discard or is discarded with it. Writing RUN = 1 while RUN is already 1
changes nothing in acquisition, and no beat is discarded.

Clearing RUN stops acquisition after the measurement in progress, which is one that has
accepted at least one beat since it started or restarted. CTRL.RUN and STATUS.RUN read 0 at
once, and BUSY stays 1. The measurement takes its remaining beats as if RUN were still set,
and its filled buffer is handed over without waiting for the other one, so no stall is
counted. A measurement that has accepted no beat, a discard that has not reached its
``det_last`` and a measurement waiting for a buffer are stopped at once. The waiting
measurement keeps its CNT_STALL count.

Clearing RUN takes effect in the same place as setting it. A beat transferred before the last
word of the write packet makes the measurement in progress, and one transferred after the
response header finds RUN already 0, so a measurement that has no beat by then is stopped.
For a beat transferred in between the order is free.

Writing RUN = 1 while a stop is pending cancels the stop if the core sets RUN before the edge
on which the last beat of the measurement is transferred. Acquisition then goes on without a
discard, and the next measurement needs the other buffer as usual. If the last beat comes
first, acquisition stops with it and the write starts it again, with a discard up to the next
``det_last`` as for a start from idle. So a last beat transferred after the response header
always sees the stop cancelled, one transferred before the last packet word always ends the
measurement with a discard to follow, and for one in between the order is free.

``det_ready`` is high while acquisition is stopped and while beats are being discarded, and
those beats are dropped. It is low while both accumulation buffers are taken and the next
measurement waits for one, and for single cycles while the beat holding register is full. The
beat taken just before such a single cycle reaches its accumulator word one cycle later than the
others, which otherwise follow their transfers by a fixed number of cycles.

A shot whose length disagrees with GATES is counted in CNT_SHOT_ERROR. The measurement then
restarts at once in its buffer with no beat, and the rest of a shot that is too long is
discarded up to its ``det_last``. Clearing RUN during that discard stops the measurement at
once. It sends no result, its buffer is freed and the wrong shot stays counted once. After
RUN has been cleared the wrong shot ends the measurement instead, which is dropped without
results. That shot is still counted in CNT_SHOT_ERROR, the dropped measurement is not
counted in CNT_MEAS_DONE, and its buffer is freed at once. The rest of a shot that is too
long is then dropped as beats of a stopped acquisition. Only the shots of a measurement that
is taking beats are checked, so discarded beats are never counted.

Result stream
-------------

Every gate below GATES that is not set in the background mask is fitted. Once the last
gate of a measurement has been fitted, its results are sent in ascending gate order, four
beats a gate:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents (binary32)
   * - 0
     - Line-of-sight wind
   * - 1
     - Fitted center (pixel position)
   * - 2
     - Fitted width
   * - 3
     - Fitted amplitude

``res_last`` is high on beat 3 of the last fitted gate and nowhere else. An invalid fit
gives 0x7FC00000 in all four beats. When the reference fit of a measurement is invalid, every
gate of it gives 0x7FC00000 as wind and keeps its other three values. Measurements are sent in the order in
which they were fitted, and one measurement is sent completely before the next begins.
While ``res_ready`` is low the beat on ``res_data`` stays unchanged. A measurement with no
fitted gate (every gate below GATES is a background gate) sends nothing but is still
counted in CNT_MEAS_DONE in its turn, and it sets FIT_CYCLES and FIT_GATES to 0.

The fit model, its start, iterations, stopping rule and invalid conditions are defined in
``doc/fit_engine.rst`` (Algorithm, Invalid conditions), and the binary32 operations in
``doc/arithmetic.rst``. Width is the half width at half maximum in pixels. The samples come
from the background correction defined under Background stage in ``doc/front_end.rst``, and
the wind from the table mapping under End and wind in ``doc/fit_engine.rst``, which also gives
the clamp bounds (index 0 to 254). Every clamped gate counts once in CNT_TBL_CLAMP.

When REF_GATE is a fitted gate it is fitted first. Its own center maps through the same
operations as every other, so its table position is TBL_OFFSET up to the rounding of base.
An invalid reference fit is counted both in CNT_FIT_INVALID and in CNT_REF_INVALID. When
REF_GATE is a background gate or not below GATES, the measurement has no reference: it is
counted once in CNT_REF_INVALID and every gate gives 0x7FC00000 as wind, unless the
measurement has no fitted gate at all. A gate whose accumulator words held an uncorrectable
error, or any gate of a measurement in which a background gate did, gives 0x7FC00000 in all
four beats and is not counted in CNT_FIT_INVALID. For the reference gate this also counts in
CNT_REF_INVALID.

The result buffer holds two measurements of up to 64 gates, 256 words each, and each
measurement writes into the half that the measurement two before it used. A measurement is
counted in CNT_MEAS_DONE when its last beat has left, and its half of the buffer is then free
again. The fit engine has two fit contexts, each fitting one gate at a time. A measurement
whose half is still taken is fitted all the same, and each fitted gate then holds its context
with its results until the half is free, so at most two gates of it are fitted ahead. No
further gate is loaded into a held context, STATUS[3] reads 0 meanwhile, and FIT_CYCLES
includes the cycles of the wait.

A measurement with no fitted gate takes its half in the same alternation as any other, so the
rule above is unchanged. It never waits for its half, because every measurement in flight has
the same setup, and so the ones before it have no fitted gate either. Its half is freed as
soon as it comes up in the sending order.

As an example, take measurements of more than two fitted gates and ``res_ready`` held low
from the first result beat of measurement 1. Measurement 2 is fitted into the other half and
is sent after measurement 1. Measurement 3 has two gates fitted and held, and its
accumulation buffer stays taken. ``det_ready`` falls after the last beat of measurement 4,
and measurement 5 waits for a buffer and is counted in CNT_STALL.

Command link
------------

The link carries one register access at a time. A packet is a header word marked first,
followed for a write by two data words that are not marked. The link takes no new header
until the last word of the previous response has been sent, so ``cmd_rx_ready`` is low
from the last word of a packet until then.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [15]
     - 1 for a write, 0 for a read
   * - [14:12]
     - Must be 0. Otherwise the packet is answered BAD_ADDRESS and no access is made
   * - [11:0]
     - Register word address

A write is followed by data[15:0] and then data[31:16]. A write packet is always taken
whole before it is answered, also when its header bits or its address make it BAD_ADDRESS.
A word marked first always starts a new packet, and an unfinished packet is then dropped
without a response. A word not marked first where a header is expected is discarded.

While ``cmd_tx_ready`` is high and neither reset intervenes, the response header is
transferred at most 11 ``cmd_clk`` cycles after the last packet word of a register access,
and at most 13 after that of a TABLE access. The two data words of a read follow the header
in the next two cycles, and ``cmd_tx_valid`` stays high from the header to the last word
(see Core reset alone for the bound when a core reset intervenes).

.. list-table:: Response header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [15:14]
     - Status (see below)
   * - [13:12]
     - 0
   * - [11:0]
     - Address of the packet

A read answered OK is followed by data[15:0] and then data[31:16], not marked first. Every
other response is the header word alone.

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The access was carried out
   * - 1
     - REFUSED
     - A write that may not change the register now (a setup register while RUN or BUSY
       is set, or a read-only register). The register is unchanged
   * - 2
     - CORE_IN_RESET
     - The core was in reset, the access was not carried out after the reset
   * - 3
     - BAD_ADDRESS
     - No register at this address, or header bits [14:12] not 0

Examples (words in hexadecimal, an asterisk marks a word sent as first):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Packet
     - Response
   * - Write 0x00000005 to CTRL (RUN and ECC_INJECT_EN)
     - \*8000 0005 0000
     - \*0000
   * - Read STATUS while idle
     - \*0001
     - \*0001 0008 0000
   * - Write 4 to SHOTS while RUN is set
     - \*8002 0004 0000
     - \*4002
   * - Read TABLE[5] holding 0x3F800000
     - \*0105
     - \*0105 0000 3F80
   * - Read address 0x200
     - \*0200
     - \*C200
   * - Read SHOTS with a header bit 12 set
     - \*1002
     - \*C002
   * - Read CTRL during a core reset
     - \*0000
     - \*8000

Registers
---------

Registers are 32 bits wide at 12-bit word addresses. Writes to bits outside the fields are
ignored, and those bits read 0. Setup registers (S) can be written only while CTRL.RUN
and STATUS.BUSY are both 0, as a STATUS read would return them in the ``clk`` cycle in which
the core carries out the write. Otherwise the write is answered REFUSED and changes nothing,
so a measurement never sees its setup change. Once RUN is 0, BUSY clears within two ``clk``
cycles after the last result beat of the last measurement has left. A setup write answered
before that beat is therefore refused, and one whose last packet word is transferred after it
is carried out. For a write whose last word comes before that beat and whose response header
comes after it the order is free, and the response tells whether it was carried out (OK) or
refused (REFUSED). A write to a read-only register (RO) is also answered REFUSED. Any write
to a counter (RC) clears it, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 13 17 7 50 13

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] RUN, [1] ABORT (write 1, reads 0), [2] ECC_INJECT_EN
     - 0
   * - 0x001
     - STATUS
     - RO
     - [0] BUSY, [1] RUN, [2] buffer being filled or last filled (0 is A), [3] fit engine idle
     - 0xC after reset
   * - 0x002
     - SHOTS
     - S
     - [5:0] shots per measurement, 1 to 32
     - 1
   * - 0x003
     - GATES
     - S
     - [6:0] gates per shot, 1 to 64
     - 1
   * - 0x004
     - REF_GATE
     - S
     - [5:0] index of the reference-pulse gate
     - 0
   * - 0x005
     - BG_MASK_LO
     - S
     - [31:0] background gates 31 to 0
     - 0
   * - 0x006
     - BG_MASK_HI
     - S
     - [31:0] background gates 63 to 32
     - 0
   * - 0x007
     - BG_RECIP
     - S
     - [23:0] 2^24 divided by the total background gate length, rounded by software
     - 0
   * - 0x008
     - FIT_THRESHOLD
     - S
     - [31:0] binary32, a fit stops early when the center step is below it in magnitude
     - 0
   * - 0x009
     - TBL_SCALE
     - S
     - [31:0] binary32, table position per pixel of center offset
     - 0
   * - 0x00A
     - TBL_OFFSET
     - S
     - [31:0] binary32, table position at zero offset
     - 0
   * - 0x00B
     - ECC_INJECT
     - RW
     - [5:0] check-bit mask, [13:8] gate
     - 0
   * - 0x010
     - CNT_ECC_SINGLE
     - RC
     - [15:0] corrected single-bit errors
     - 0
   * - 0x011
     - CNT_ECC_DOUBLE
     - RC
     - [15:0] double-bit errors
     - 0
   * - 0x012
     - CNT_SHOT_ERROR
     - RC
     - [15:0] shots of the wrong length
     - 0
   * - 0x013
     - CNT_STALL
     - RC
     - [15:0] hand-overs of a filled buffer that found the other buffer still taken, and ends
       of the discard after RUN is set that found both buffers taken, so that the next
       measurement had to wait (counted even if no further beat arrives)
     - 0
   * - 0x014
     - CNT_REF_INVALID
     - RC
     - [15:0] measurements whose reference fit was invalid
     - 0
   * - 0x015
     - CNT_TBL_CLAMP
     - RC
     - [15:0] table positions clamped
     - 0
   * - 0x016
     - CNT_FIT_INVALID
     - RC
     - [15:0] fits that ended invalid
     - 0
   * - 0x017
     - CNT_MEAS_DONE
     - RC
     - [15:0] measurements whose results have all left
     - 0
   * - 0x018
     - FIT_CYCLES
     - RO
     - [31:0] ``clk`` cycles from the first fit start to the last result write of the most
       recently completed measurement
     - 0
   * - 0x019
     - FIT_GATES
     - RO
     - [6:0] gates fitted in that measurement
     - 0
   * - 0x040 + g
     - GATE_LEN[g]
     - S
     - [7:0] length of gate g in range bins, g from 0 to 63
     - 0
   * - 0x080 + p
     - DARK[p]
     - S
     - [15:0] dark level of pixel p per shot, p from 0 to 15
     - 0
   * - 0x100 + i
     - TABLE[i]
     - S write, R
     - [31:0] binary32 wind of table entry i, i from 0 to 255
     - not reset

Every other address is answered BAD_ADDRESS, for reads and writes alike.

SHOTS and GATES keep the count as it is used, which is also what reads return. For SHOTS
only bits [5:0] of the written word are looked at. A written 0 is stored as 1 and a value
above 32 as 32 (writing 0x41 stores 1, writing 40 stores 32). For GATES only bits [6:0]
are looked at, 0 is stored as 1 and a value above 64 as 64.

No other setup value is refused or changed, and values outside the normal range give these
results:

* GATE_LEN[g] = 0 on a fitted gate subtracts no background from it. BG_RECIP = 0 subtracts
  no background from any gate.
* A negative or NaN FIT_THRESHOLD, like 0, never stops a fit early.
* A NaN in TBL_SCALE or TBL_OFFSET gives 0x7FC00000 as wind on every gate, without table
  reads and without counts in CNT_TBL_CLAMP or CNT_REF_INVALID.
* REF_GATE on a background gate or not below GATES leaves the measurement without a
  reference (see Result stream).

CTRL. Writing RUN = 1 starts acquisition at the next shot boundary, and writing RUN = 0
stops it after the measurement in progress (see Detector stream). Writing ABORT = 1 clears
RUN whatever RUN is written as, and discards the measurement being accumulated (its buffer
is freed without a fit). Every CTRL write sets all three fields, so a write of ABORT alone
(0x2) also clears ECC_INJECT_EN. A measurement is handed to fitting as its last beat is taken, so
every measurement whose last beat was transferred before ABORT takes effect is fitted and
sent, also one whose filled buffer still waits for the fit engine. BUSY clears once they are
done and their results have left. ABORT takes effect between the last word of the write
packet and its response header, and its order against a beat transferred in between is
free. A shot cut short by ABORT is not counted in CNT_SHOT_ERROR, and the discarded
measurement is not counted in CNT_MEAS_DONE. A stall counted before ABORT stays counted,
and a detector beat that was held by ``det_ready`` is then taken and dropped.

The measurement being accumulated includes one whose stop is pending (RUN already 0 and the
measurement taking its remaining beats), and ABORT discards it like any other. With nothing
being accumulated (acquisition stopped, the discard after RUN is set, or a measurement
waiting for a buffer) ABORT only clears RUN and stops the discard or the wait. After ABORT,
STATUS[2] still names the discarded buffer. The next measurement fills the other buffer if
that one is free, else the discarded one again. ECC errors found by beats of the discarded
measurement that had already left the holding register are still counted, but its freed
contents are never read again, because the first shot of the next measurement in that
buffer writes every word without reading it.

ECC_INJECT_EN = 1 makes every write of gate ECC_INJECT[13:8] into the accumulators invert
the check bits in ECC_INJECT[5:0] of its lower codeword (pixel 2k). A new value of
ECC_INJECT or ECC_INJECT_EN applies to every beat transferred after the response header of
its write. For earlier beats the order is free.

STATUS.RUN is CTRL.RUN, and the other bits follow the units one cycle late. BUSY is set
while any unit holds work: a measurement being accumulated (from its first beat since it
started or restarted) or waiting for a buffer, a buffer being corrected or fitted, or
results not yet sent. Neither the discard after RUN is set nor the rest of a shot that is
too long sets it on its own. Bit 2 names the buffer that the measurement in progress fills,
or else the one that was filled last. A reset leaves it at 1 (buffer B), so the first
measurement after a reset fills buffer A, and STATUS reads 0xC after a reset. A measurement
that is dropped (by ABORT, by a wrong shot after RUN is cleared, or because RUN was cleared
before its first beat) leaves bit 2 on its own buffer. A measurement with no fitted gate
fills a buffer like any other.

Counters count up by one for each event and stop at 0xFFFF. Events that meet on one counter
in one cycle are queued and counted one a cycle. Only the two ECC counters can receive events
faster than that, up to four a cycle (two codewords in each accumulation buffer). Their queues
hold 255 events each, and further events are lost while a queue is full. An ECC counter gains
one in every cycle after an event while its queue is not empty. A burst that fills the queue
therefore gives one count for each cycle after its first event up to and including its last,
and then the 255 events left in the full queue. For example, a second shot of 64 gates whose 512
words all hold a single-bit error in both codewords brings 1,024 events in 512 consecutive
cycles, of which 511 + 255 = 766 are counted and 258 are lost. A clear and an event in the same
cycle leave the counter at 1. A clear does not empty the queue, so events still queued are
counted after it. A counter cleared while its queue drains after such a burst ends at the
number of events still queued at the clear, and the full queue loses one event a cycle to the
counter once the events stop. A counter that stops at 0xFFFF drains its queue without
changing. FIT_CYCLES and FIT_GATES are written together when a measurement's last result is
written.

TABLE lives in the response table memory that wind mapping reads. Reads are carried out
whatever RUN and BUSY are, and like every access they are answered CORE_IN_RESET during a
core reset. Writes are setup writes. The memory powers up with unknown contents, so all 256
entries must be written before the first measurement that maps wind.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - TABLE write against a wind-step read
     - Cannot meet. Wind steps run only while BUSY is set, and then a TABLE write is
       answered REFUSED and the entry is unchanged, so every wind of a measurement uses the
       table as it stood when the measurement started.
   * - TABLE read (command) against a wind-step read
     - Wind mapping has priority on the table memory. It reads the table in two
       consecutive cycles a gate, so the command read waits at most two ``clk`` cycles, and
       its response waits with it. It returns the entry, which cannot change meanwhile.
       Only the response time varies, within the bound given under Command link.
   * - Setup write while RUN or BUSY is set
     - Answered REFUSED, register unchanged. RUN and BUSY are taken in the cycle in which
       the core carries out the write (see Registers). A write that straddles the last
       result beat is refused or carried out, the order is free. CTRL, ECC_INJECT and
       counter clears are not setup writes and are carried out.
   * - Command access during a core reset
     - Answered CORE_IN_RESET and not carried out, whatever its address, also when its
       last word is sent before the ready level has risen after the reset or when it was
       pending as the reset arrived. Only bad header bits [14:12] give BAD_ADDRESS. An
       access already inside the core is carried out before the reset or not at all, so a
       TABLE write answered CORE_IN_RESET may have been carried out (see Core reset alone).
   * - Core reset and command link reset together
     - Each side behaves as for its own reset alone.
   * - Both streams back-pressured at once
     - Each stream holds its beat and loses nothing. A stalled result stream fills the
       result buffer, the fits then run to the end and hold their contexts until a half is
       free, the accumulation buffer of the waiting measurement is not freed, and
       ``det_ready`` falls when the next measurement has filled the other buffer (counted
       in CNT_STALL). Releasing ``res_ready`` undoes the chain in order. A detector source
       that pauses never holds the result stream.
   * - Overrun (a measurement waiting for a free buffer)
     - ``det_ready`` stays low until a buffer is freed. No beat is lost or added, and the
       waiting measurement is counted once in CNT_STALL. A fitted measurement waiting for a
       free result half holds its fit the same way.
   * - Command link reset in mid-packet
     - The packet is dropped without a response and no access is made. Words are discarded
       until one marked first. An access already handed to the core is carried out whole
       or not at all, and its response is lost. The first access after the reset reaches
       the core only after that access has finished.
   * - ABORT
     - RUN is cleared and the measurement being accumulated is discarded. Every measurement
       whose last beat was taken before is fitted and sent, also one whose filled buffer
       still waits. ABORT written together with RUN = 1 leaves RUN at 0.
   * - RUN = 0 against the measurement in progress
     - The measurement takes its remaining beats and is handed to fitting without a stall.
       A shot of the wrong length in it drops it (see Detector stream).
   * - RUN = 0 against the first beat of a measurement
     - A beat before the last packet word starts the measurement, which then runs to its
       end. After the response header the measurement is stopped. In between the order is
       free.
   * - RUN = 1 against a stop that is still pending
     - The stop is cancelled, and acquisition goes on without a discard, if RUN is set
       before the last beat. Otherwise acquisition restarts with a discard. For a last beat
       between the last packet word and the response header the order is free.
   * - ABORT against a stop that is still pending
     - The measurement is discarded like any measurement being accumulated, unless its
       last beat came first (order free between the last packet word and the response
       header).
   * - ECC_INJECT or CTRL write against accumulator writes
     - Beats transferred after the response header of the write use the new setting. For
       earlier beats the order is free.
   * - Counter clear against an event
     - The counter reads 1 afterwards. Events still queued are counted after the clear.
   * - Two events on one counter in one cycle
     - Both are counted, one a cycle. An ECC counter queues up to 255 events and loses
       further ones while its queue is full.
   * - Register read against a change of that register
     - The read returns the value before or after the change, the order is free. Both data
       words come from one sample. FIT_CYCLES and FIT_GATES are read by two accesses, so a
       pair read while a measurement ends can come from two measurements.

Release
-------

Release 1.0 was verified against this document: its release run r18 (``make signoff`` from a fresh clone)
ended SIGNOFF PASS with the release bars (sign-off run s16), in which the bench group passed 16 of 16 items
on the RTL and the gate-level group 24 of 24 on r18's final netlist. The bench runs, with the cases of this
document that each one runs, are listed in :doc:`verification`, Runs; the cold reading of this document and
the amendments that followed it are recorded in ``runs/interface_cold_reading.rst``.
