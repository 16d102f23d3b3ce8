Integration notes
=================

``popa_fdp`` is delivered as one flat hard macro. This note collects what the chip needs to place, connect,
time and check it. The ports and registers are specified in :doc:`interface`, and the outline and grid in
:doc:`floorplan`.

Placement in the chip
---------------------

The macro is an L. Its lower-right notch (40% of the width by 40% of the height) is left for the detector
readout block, whose stream enters on the notch's vertical edge, so the readout block should abut that edge.
The result stream and the core clock and reset enter on the top edge, and the command link, its clock and reset
and the scan ports on the left edge. The pin order of the notch edge and of the top edge is written by the
flow to ``build/flow/pin_order.txt`` and is part of the hand-over.

The block routes its signals on Metal1 to Metal5 and has no signal above Metal5. TopMetal1 carries the block's
supply straps, which are its supply pins (VDD and VSS, vertical). TopMetal2 is free for the chip, which
connects the straps from there.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - requirement at the pin
   * - ``clk``
     - core clock
     - 7.5 ns in ``func``, 40 ns in ``shift``
   * - ``cmd_clk``
     - command link clock, asynchronous to ``clk``
     - 20 ns in ``func``, 40 ns in ``shift``
   * - ``rst_n``, ``cmd_rst_n``
     - resets, active low
     - asserted asynchronously, released inside the block through two-flop synchronizers
   * - ``scan_en``, ``scan_mode``
     - test controls
     - both 0 in functional mode, both 1 in scan shift

``scan_mode`` bypasses the reset synchronizers and opens every clock gate, so it must be held at 0 in
functional operation. The eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 7 is clocked by
``cmd_clk`` and chains 0 to 6 by ``clk``.

Timing budgets
--------------

The block meets these budgets at its pins, counted from the mean clock arrival at its registers. The
neighbours must leave the block the rest of each period.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
   * - detector stream (``det_*``)
     - ``clk``
     - 2.7 ns
     - 2.7 ns
   * - result stream (``res_*``)
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - command link (``cmd_rx_*``, ``cmd_tx_*``)
     - ``cmd_clk``
     - 9 ns
     - 9 ns
   * - scan ports in ``shift``
     - both
     - 10 ns
     - 10 ns

Ready outputs and stream data come straight from registers and ready inputs go into skid buffers, so the
chip can add its own pipeline stage on either side without touching the block.

Power
-----

The limit on static IR drop is 3% on each rail for the block measured from its TopMetal1 straps. The chip's
grid down to the straps adds its own drop on top, so the chip's budget for the whole path must allow for the
block's share.

Hand-over views
---------------

The hand-over holds the GDS and LEF of the macro, Liberty timing models at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners, the netlist (with and without supply pins), one SPEF, the SDC of each mode and the pin
order of the notch edge and the top edge. ``make views`` writes them into ``build/flow/views`` from the final
database, and ``make check-views`` holds them to the outline, the pins and each other.

Each timing model comes from an OpenROAD session with its corner alone, because with both corners loaded the
fast model got the slow clock-to-output (1.97 ns against 0.85 ns on a trial database) and would hide hold misses
at the chip level. The models are written without the SDC's driving cell, which would otherwise count into every
arc. The kit has one extraction rule set, its nominal interconnect, so the SPEF and both models carry nominal
wires. The LEF keeps the tool's pins, obstructs Metal1 to Metal5 over the L, gives the supply pins on TopMetal1
alone and leaves TopMetal2 free for the chip. The notch carries an overlap obstruction only, so the detector
readout block can be placed in it.

The views of run r2 are the first set. Its timing is not closed (see the README), so the models describe a macro
that misses setup by 2.3 ns, and they serve for floorplanning and for trial timing at the chip level only.
