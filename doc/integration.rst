Integration notes
=================

``popa_fdp`` is delivered as one flat hard macro on IHP SG13G2, an L-shaped block of 2330.40 x 1553.58 um with
six SRAMs inside and two clock domains, ``clk`` for the core and ``cmd_clk`` for the command link. The chip
places it beside the detector readout block, feeds it through TopMetal1 straps and drives both clocks, both
resets and the test controls. The ports and registers are specified in :doc:`interface`, and the outline, grid
and clock trees in :doc:`floorplan`.

The figures come from run r2, the routed layout of commit fe37d38, and from its whole sign-off run s2
(``build/signoff/popa_fdp/report.json``). Each table names its source in its title, so that it can be renewed
from the closing run. The timing of r2 is not closed (see `Open items`_), so the views of r2 describe a block
that misses setup by 2.3 ns. They serve for floorplanning and for trial timing of the chip.

Hand-off views
--------------

``make views`` builds every view from ``build/flow/final.odb`` and the SPEF files beside it, and ``make handoff``
copies the four views that are committed into ``views/`` once ``make check-views`` has passed on the built set.
Each committed file names ``flow/views.tcl`` as its generator on its first line. The sign-off's ``rebuilt`` check
compares each committed file with a fresh build (``[[rebuilt]]`` in ``signoff/popa_fdp.toml``), so the committed
set is renewed with ``make handoff`` whenever the final database changes. The views carry no date, run time or
path. Two builds from the database of r2 gave the same bytes in all four committed files.

.. list-table:: Views
   :header-rows: 1
   :widths: 38 47 15

   * - file
     - contents
     - kept
   * - ``views/popa_fdp.lef``
     - abstract: outline, pins, obstructions
     - committed
   * - ``views/popa_fdp_slow_1p08V_125C.lib``
     - timing model at 1.08 V, 125 C
     - committed
   * - ``views/popa_fdp_fast_1p32V_m40C.lib``
     - timing model at 1.32 V, -40 C
     - committed
   * - ``views/popa_fdp_pin_order.txt``
     - pins of the notch edge and the top edge, in order, with layer and position
     - committed
   * - ``build/flow/views/popa_fdp.gds``
     - layout
     - built
   * - ``build/flow/views/popa_fdp.v``, ``popa_fdp_pwr.v``
     - netlist without and with supply pins
     - built
   * - ``build/flow/views/popa_fdp.spef``
     - parasitics, a copy of the final stage's nominal ``final.spef``
     - built
   * - ``build/flow/views/popa_fdp.func.sdc``, ``popa_fdp.shift.sdc``
     - constraints of each mode as read by the flow
     - built

``make check-views`` holds the built set to the outline, to the pins and to each other. It also requires of each
model a setup and a hold arc at every input (a setup arc alone at the two resets), a clock-to-output arc at every
output, an insertion delay at both clock pins and a capacitance at every pin. The built SDC files name
registers inside the block as reference pins, so they serve only for timing the netlist with its SPEF.

Placement
---------

The macro is placed in R0. Its LEF gives no symmetry, and the pin order is given for R0. A quarter turn would
also lay the vertical TopMetal1 straps parallel to the chip's TopMetal2, which runs horizontally in the kit, so
that the chip's stripes would no longer cross them.

.. list-table:: Outline (r2)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bounding box
     - 2330.40 x 1553.58 um, origin at the lower-left corner
   * - notch
     - x from 1398.24 to 2330.40 um, y from 0 to 619.92 um
   * - area of the L (Liberty ``area``)
     - 3,042,598 um²
   * - ring without cells inside the outline
     - 15.36 um at the sides, 15.12 um at top and bottom, also along both notch edges

The LEF obstructs Metal1 to Metal5 over the whole L, and TopMetal1 over the L except for a column around each
strap. Its OVERLAP layer covers the L alone. The block's cells all stand inside the ring of the table, so the
block asks for no placement halo of its own. The chip's rules across the
outline, such as well spacing to the chip's own cells, have not been checked.

The detector readout block belongs in the notch, against its vertical edge at x = 1398.24 um, where the detector
stream enters. The notch is free on every layer, and no pin lies on its top edge, above which the response table
SRAM ``u_tbl`` stands. The result stream and the core clock and reset enter on the top edge. The command link,
its clock and reset and the scan ports enter on the left edge, whose order is in the LEF alone.

.. list-table:: Pins of the handed-over edges (r2, ``views/popa_fdp_pin_order.txt``)
   :header-rows: 1
   :widths: 20 12 40 28

   * - edge
     - layer
     - pins in order
     - span
   * - notch, bottom to top
     - Metal3
     - ``det_data[0]`` to ``det_data[31]``, ``det_valid``, ``det_last``, ``det_ready``
     - y from 43.26 to 591.78 um, about 16 um apart
   * - top, west to east
     - Metal2
     - ``clk``, ``rst_n``, ``res_ready``, ``res_valid``, ``res_last``, ``res_data[0]`` to ``res_data[31]``
     - x from 828.96 to 1500.96 um, 18.72 um apart

Each signal pin is 0.2 um wide and reaches 1 um into the block from the outline.

The chip may route over the block on TopMetal2 only. TopMetal1 carries the block's supply straps, which are its
supply pins, and the LEF keeps the rest of TopMetal1 closed, one spacing (1.64 um) clear of each strap. The
chip feeds the straps from horizontal TopMetal2 stripes through TopVia2.

.. list-table:: Supply straps on TopMetal1 (r2)
   :header-rows: 1
   :widths: 20 80

   * - rail
     - straps
   * - VDD
     - 23 straps of 3.2 um, the first at x = 83.92 um, 100.32 um apart
   * - VSS
     - 23 straps of 3.2 um, the first at x = 33.76 um, 100.32 um apart
   * - both
     - from y = 14.49 or 14.90 um up to 1538.68 or 1539.09 um west of the notch, and from y = 621.56 um above it

Power
-----

The sign-off limits the static IR drop to 3% on each rail for the block, measured from its TopMetal1 straps.
The analysis of s2 held every strap at the supply over its whole length and drew the power of the workload run.

.. list-table:: Static IR drop (s2)
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - drop
     - share
     - worst instance
   * - VDD
     - 1.38 mV
     - 0.12% of 3%
     - ``clkbuf_8_104_0_clk_regs``
   * - VSS
     - 1.93 mV
     - 0.16% of 3%
     - ``clkbuf_8_105_0_clk_regs``

.. list-table:: Power on the workload at the typical corner, 1.20 V and 25 C (s2)
   :header-rows: 1
   :widths: 50 50

   * - part
     - power
   * - total
     - 86.6 mW, an average of 72 mA on each rail
   * - internal, switching, leakage
     - 62.8 mW, 23.8 mW, 0.02 mW
   * - clock network, registers, logic, SRAMs
     - 29.1 mW, 42.6 mW, 14.8 mW, 0.05 mW

The workload is the bench run ``test=workload`` in functional mode at 7.5 ns and 20 ns, with activity counted
from 104,433 ns to 683,261 ns and without glitches, since the run has no cell delays. No peak current and no
power at the slow or fast corner were computed.

The chip's grid must bring each rail to all 23 straps, since the figures above assume every strap held at the
supply. Its own drop down to the straps adds to the block's, so the chip's budget for the whole path has to
leave the block its 3%.

Clocks
------

Both clocks enter through a root buffer and a tree inside the block. The insertion delay below is the mean
arrival at the block's registers, from which the port budgets count.

.. list-table:: Insertion delay and spread at the port registers (s2)
   :header-rows: 1
   :widths: 16 14 20 50

   * - clock
     - corner
     - mean arrival
     - largest distance of a port register from the mean
   * - ``clk``
     - slow
     - 3.374 ns
     - 0.767 ns (``u_front/hold_data[29]``, 2 of 156 port registers over 0.5 ns)
   * - ``clk``
     - typical
     - 2.157 ns
     - 0.609 ns
   * - ``clk``
     - fast
     - 1.482 ns
     - 0.491 ns
   * - ``cmd_clk``
     - slow
     - 2.139 ns
     - 0.026 ns (102 port registers)
   * - ``cmd_clk``
     - typical
     - 1.486 ns
     - 0.020 ns
   * - ``cmd_clk``
     - fast
     - 1.090 ns
     - 0.022 ns

``make port-clocks`` on r2 gives the arrival at the slow corner as ranges: 3.39 to 4.14 ns at the detector
registers, 3.56 to 3.79 ns at the result registers and 2.07 to 2.12 ns at the command registers. The s2 figures
use the sign-off's own extraction (maximum RC at the slow corner, minimum at the fast one) and the SDC's
``sg13g2_buf_4`` as the clock driver.

The clock pins load the chip's driver with 0.57 pF (``clk``) and 0.75 pF (``cmd_clk``) at the slow corner, mostly
wire from the pin to root buffers that stand away from it. With ``sg13g2_buf_4`` as the driver the mean arrival of
``clk`` at the slow corner is 3.37 ns, as in s2, against 2.82 ns from an ideal edge at the pin (r2,
``make views-compare``), so the chip's clock driver should be strong and close to the pins.

In shift mode the tester drives both clock pins at 40 ns (25 MHz), and ``scan_mode`` holds every clock gate
open. The trees are the same as in functional mode, and s2 gives the same insertion delays in both modes. The
two clocks stay unrelated, and no scan chain crosses between them.

Resets
------

Each reset is asserted asynchronously, for any length, and released through two flip-flops on its own clock
(:doc:`interface`, section "Clocks and resets"). The SDC bounds both reset paths by one core period and drops
their hold check, so the models carry a setup arc and no hold arc at both resets. The two resets are
independent, and either can be applied alone.

.. list-table:: A reset of one domain (:doc:`interface`, sections "Core reset alone" and "Command link reset alone")
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - at the ports while it is low
     - first access after the release
   * - ``rst_n``
     - ``det_ready`` and ``res_valid`` are low, and ``res_valid`` falls without a transfer. The measurement in
       progress, the measurements being fitted and unsent results are lost, and TABLE keeps its contents. The
       command link keeps running and answers every core access CORE_IN_RESET.
     - ``det_ready`` rises on the third rising edge of ``clk`` after ``rst_n`` rises. Beats up to and including
       the first ``det_last`` are taken and discarded, and the first measurement starts with the beat after it.
       A command access whose last word is transferred more than 275 ns after ``rst_n`` rises is carried
       out, and an earlier one may be answered CORE_IN_RESET.
   * - ``cmd_rst_n``
     - ``cmd_rx_ready`` and ``cmd_tx_valid`` are low. The core keeps running with every register unchanged. A
       packet being received is dropped and a response being sent is cut off. An access already handed to the
       core is carried out whole or not at all, and its response is lost.
     - ``cmd_rx_ready`` rises on the third rising edge of ``cmd_clk`` after ``cmd_rst_n`` rises. Words are
       discarded until one marked first, and a packet whose header is marked first is taken and answered
       normally from the first cycle after the reset. Its access waits for the core to finish the access
       that the reset cut off.

With ``scan_mode`` high both resets bypass their synchronizers, the logic leaves reset as soon as the input
rises, and the ready outputs rise on the first rising edge of their clock.

Timing at the pins
------------------

The block is timed against these budgets at its pins in functional mode, counted from the mean clock arrival at
its registers (``constraints/popa_fdp.func.sdc``). The neighbours must leave the block the rest of each period.
On r2 the detector inputs still miss hold by 0.562 ns (see `Open items`_).
Counted from the clock edge at the macro's pin instead, an input budget grows and an output budget shrinks by
the insertion delay of `Clocks`_.

.. list-table:: Port budgets (SDC)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
     - load
   * - detector stream (``det_*``)
     - ``clk``
     - 2.7 ns
     - 2.7 ns
     - 10 fF
   * - result stream (``res_*``)
     - ``clk``
     - 3.8 ns
     - 3.8 ns
     - 20 fF
   * - command link (``cmd_rx_*``, ``cmd_tx_*``)
     - ``cmd_clk``
     - 9 ns
     - 9 ns
     - 20 fF
   * - every port in ``shift``
     - both
     - 10 ns
     - 10 ns
     - 20 fF

Every input is driven by ``sg13g2_buf_4`` in the SDC, and every minimum delay is 0. Ready outputs and stream data
come straight from registers and ready inputs go into skid buffers, so the chip can add its own pipeline stage on
either side without touching the block.

Each model comes from an OpenROAD session with its corner alone, because with both corners loaded the fast model
got the slow clock-to-output. The models are written without the SDC's driving cell, which would otherwise count
into every arc. They read the wires of ``final.spef`` with the capacitance scaled as sign-off scales it, by 1.12
at the slow corner and 0.88 at the fast one, and the Liberty files that sign-off reads, the platform's for the
cells and the kit's for the SRAMs. The fast model takes the SRAMs' view at -55 C, the kit's only fast one.
The models describe functional mode, in which ``scan_en`` and ``scan_mode`` are held at 0 and carry no arc.

.. list-table:: Models by port group (r2 views, ``python3 scripts/check_views.py --summary build/flow/views``)
   :header-rows: 1
   :widths: 24 36 20 20

   * - ports
     - figure
     - slow
     - fast
   * - ``clk``
     - insertion delay, pin capacitance
     - 2.18 to 3.77 ns, 0.57 pF
     - 0.94 to 1.92 ns, 0.46 pF
   * - ``cmd_clk``
     - insertion delay, pin capacitance
     - 1.46 to 1.52 ns, 0.75 pF
     - 0.86 to 0.92 ns, 0.59 pF
   * - detector inputs
     - setup, hold, capacitance
     - 0.43 ns, 3.17 ns, 78 to 251 fF
     - -0.12 ns, 1.63 ns, 67 to 199 fF
   * - ``det_ready``
     - clock to output at 10 fF
     - 3.25 ns
     - 1.57 ns
   * - ``res_ready``
     - setup, hold, capacitance
     - -0.97 ns, 2.35 ns, 72 fF
     - -0.66 ns, 1.21 ns, 58 fF
   * - result outputs
     - clock to output at 20 fF
     - 3.42 to 3.73 ns
     - 1.62 to 1.78 ns
   * - command inputs
     - setup, hold, capacitance
     - 2.13 ns, 0.66 ns, 36 to 99 fF
     - 0.59 ns, 0.51 ns, 34 to 84 fF
   * - command outputs
     - clock to output at 20 fF, pin capacitance
     - 2.52 to 2.78 ns, 190 to 279 fF
     - 1.35 to 1.45 ns, 149 to 219 fF
   * - ``rst_n``, ``cmd_rst_n``
     - setup, capacitance
     - -0.88 ns, 148 to 240 fF
     - -0.57 ns, 120 to 194 fF
   * - ``scan_mode``, ``scan_en``
     - capacitance
     - 1.46 pF, 50 fF
     - 1.23 pF, 46 fF

Setup and hold are the worst of each group, counted from the clock edge at the macro's pin, and the insertion
delay counts from an ideal edge there.

``make views-compare`` times each port group twice at each corner with the same SDC: on the final database with
its SPEF, and on the model inside a wrapper whose port delays are moved by the block's mean arrival. The table
gives the worst slack of each group.

.. list-table:: Worst slack, block and model, at the port budgets (r2, ``make views-compare``)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ports, check
     - slow block
     - slow model
     - fast block
     - fast model
     - model - block
   * - detector in, setup
     - 0.562 ns
     - 1.188 ns
     - 3.034 ns
     - 3.330 ns
     - +0.626, +0.296
   * - detector in, hold
     - -0.562 ns
     - -0.352 ns
     - -0.444 ns
     - -0.363 ns
     - +0.210, +0.080
   * - detector out, setup
     - 3.733 ns
     - 3.471 ns
     - 4.191 ns
     - 4.033 ns
     - -0.262, -0.158
   * - detector out, hold
     - 0.655 ns
     - 0.570 ns
     - 0.261 ns
     - 0.264 ns
     - -0.085, +0.002
   * - result in, setup
     - 1.030 ns
     - 1.570 ns
     - 2.535 ns
     - 2.804 ns
     - +0.540, +0.268
   * - result in, hold
     - 0.170 ns
     - 0.385 ns
     - -0.047 ns
     - 0.026 ns
     - +0.215, +0.073
   * - result out, setup
     - 2.229 ns
     - 1.969 ns
     - 2.919 ns
     - 2.762 ns
     - -0.260, -0.157
   * - result out, hold
     - 0.703 ns
     - 0.617 ns
     - 0.274 ns
     - 0.275 ns
     - -0.085, +0.001
   * - command in, setup
     - 6.642 ns
     - 7.212 ns
     - 9.043 ns
     - 9.301 ns
     - +0.569, +0.258
   * - command in, hold
     - 0.654 ns
     - 0.629 ns
     - 0.257 ns
     - 0.274 ns
     - -0.025, +0.017
   * - command out, setup
     - 9.316 ns
     - 9.027 ns
     - 10.136 ns
     - 10.008 ns
     - -0.289, -0.129
   * - command out, hold
     - 0.997 ns
     - 1.054 ns
     - 0.408 ns
     - 0.420 ns
     - +0.057, +0.012

Every difference is larger than the rounding of the kit's views (0.1 ps) and of the models (0.01 ps). Timing
both sides again with ``COMPARE_CASES="budgets mean ideal nominal"`` removes one cause at each step and splits the
differences as follows (r2, both corners).

.. list-table:: Causes of the differences, model minus block (r2, ``make views-compare``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cause
     - input setup
     - input hold
     - output setup
     - output hold
   * - reference register
     - +0.06 to +0.17 ns
     - +0.05 to +0.17 ns
     - -0.06 to -0.17 ns
     - -0.05 to -0.17 ns
   * - driving cells
     - +0.06 to +0.22 ns
     - -0.06 to -0.24 ns
     - -0.06 to -0.19 ns
     - +0.05 to +0.18 ns
   * - derates
     - +0.11 to +0.29 ns
     - +0.06 to +0.19 ns
     - 1 ps or less
     - 1 ps or less
   * - what remains
     - 4 ps or less
     - under 1 ps
     - +1 to +13 ps
     - -1 to -14 ps

The block's budgets count from one register near the mean arrival, whose clock path carries the 5% derate, late
for setup and early for hold. The model cannot see that register, and the wrapper counts from the mean itself.

The chip's drivers see each pin's capacitance as one lump, and the model adds its internal delays, measured
from ideal edges, on top. In the block the same driver sees the wire's resistance, and the first cell behind the
pin a slower edge. At the clock pins (0.57 pF and 0.75 pF at the slow corner, mostly wire) this makes the model's
internal clock arrive later than the block's, which is the whole of the row at the outputs.

The models' setup and hold values carry no derate. The chip's derate reaches the clock-to-output arcs, which then
agree with the block, but not the setup and hold arcs, so the block's own 5% on its internal data and clock paths
is missing at the inputs.

What remains after these three is 4 ps or less, except at the command outputs, whose clock-to-output is 11 to
14 ps shorter in the model, early and late. Timed again with every output load at 1 fF, the first point of the
models' load tables, model and block agree within 1 ps at every output. At 374 fF, the second point, the model's
clock-to-output is 17 to 30 ps shorter at the detector and result outputs and up to 0.23 ns shorter at the
command outputs (slow corner, ``FLOW_COMPARE_LOAD``). The model behaves as if the chip's load hung on the cell
that drives the output, while in the block it hangs at the end of the output wire, whose resistance adds to the
delay. The command outputs have the longest wires inside the block (190 to 279 fF of pin capacitance), so the
chip should keep their load small or time them with the netlist and SPEF.

The models are therefore optimistic at the inputs, by up to 0.63 ns for setup and 0.22 ns for hold at the slow
corner (0.30 ns and 0.08 ns at the fast corner), and pessimistic for output setup. A chip path into the block
whose slack on the model is smaller than these figures is held to the port budgets above instead.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, both on the left edge. Chains 0 to 6 hold the ``clk``
flops in seven horizontal bands, and chain 7 holds the ``cmd_clk`` flops.

.. list-table:: Chains (stitch report of p6, the placement that r2 routed, ``build/flow/reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - flops
   * - 0, 2, 4
     - ``clk``
     - 1,354 each
   * - 1, 3, 5, 6
     - ``clk``
     - 1,353 each
   * - 7
     - ``cmd_clk``
     - 147

``make scan-check`` shifted through all eight chains of the final database of r2 (9,621 scan flops). The longest
chain takes 1,354 shift cycles, 54.2 us at 25 MHz.

.. list-table:: Test controls by mode (SDC)
   :header-rows: 1
   :widths: 20 14 14 52

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 7.5 ns, ``cmd_clk`` at 20 ns
   * - shift
     - 1
     - 1
     - both at 40 ns (25 MHz)

``scan_mode`` bypasses the reset synchronizers and holds the clock gates open, so it stays at 0 in functional
operation and changes only while the block is idle or in reset. The tester holds both resets inactive while
shifting. Capture with ``scan_mode`` high and ``scan_en`` low has no SDC of its own and has not been timed.

Open items
----------

Each row of ``signoff/pending`` is a check that s2 left open on r2, which had no timing repair after the clock
tree.

.. list-table:: Open items (s2)
   :header-rows: 1
   :widths: 16 84

   * - check
     - figure
   * - slack
     - Setup -2.318 ns at the slow corner on 539 endpoints (operand select, bank B pixel path, register-file clock
       gates). Hold -0.562 ns slow and -0.444 ns fast, at the detector input registers on a late leaf.
   * - clocks
     - Two detector port registers arrive 0.77 ns after the mean (limit 0.5 ns), and 23 register-file clock pins
       see up to 619 ps of slew at the typical corner behind the gated branches.
   * - electrical
     - The ``cmd_clk`` tree's first-level buffers drive 16 sinks against the fanout limit of 8, and 259 slew and
       114 capacitance misses remain at the slow corner.
   * - antenna
     - 14 nets over the ratio of 200 (up to 285) after detailed routing, which no repair follows yet.
