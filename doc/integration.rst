Integration notes
=================

``popa_fdp`` is delivered as one flat hard macro on IHP SG13G2, an L-shaped block of 2330.40 x 1553.58 um with
six SRAMs inside and two clock domains, ``clk`` for the core and ``cmd_clk`` for the command link. The chip
places it beside the detector readout block, feeds it through TopMetal1 straps and drives both clocks, both
resets and the test controls. The ports and registers are specified in :doc:`interface`, and the outline, grid
and clock trees in :doc:`floorplan`.

The committed hand-off views are those of run r16f (r15's fifth-pass result through the sixth and seventh
ECO passes of the committed flow, ``flow/eco_detours.tcl``), checked by sign-off run s10 (``rebuilt`` 4 of 4,
every group but DRC; ``runs/r16_detours.rst``). The figures of the sections below come from run r12z and its
sign-off run s7 unless a line names r15, s8, r16f or s10: they have not yet been renewed. Run r12z is r12's
routed layout taken through the four ECO passes of commits 55f04b2 to 85b5627; s7 ran every group on it
except DRC, which passed in a run of its own (6,022 s). Each table names its run in its title, so that it
can be renewed from the closing run, and the tables that could not yet be renewed say so and still carry
r2's figures.

The seventh pass routed the root net ``clk`` inside its pins' box, and every ``clk`` arrival of r16f is about
1.1 ns earlier than r15's (port registers 2.92 to 3.25 ns against a mean of 3.06 ns on the flow's extraction
at the slow corner): the clock insertion in both Liberty models changed with it, and the chip's tree must
be balanced to r16f's models, not to earlier ones.

The block is not closed. s10 ended SIGNOFF PARTIAL with slack, clocks, electrical and record open (see
`Open items`_): the views of r16f describe a block that meets setup at every corner (+0.014 ns at the slow
corner) and hold in ``func`` at every corner, and misses output hold at ``scan_out[0]`` in ``shift`` by up to
0.042 ns; its port registers lie within 0.19 ns of the ``clk`` mean arrival at the slow corner (s10). DRC
passed on r16f in a run of its own (4,894 s). The views serve for floorplanning and for trial timing of the
chip, not for its sign-off.

Hand-off views
--------------

``make views`` builds every view from ``build/flow/final.odb`` and the SPEF files beside it, and ``make handoff``
copies the four views that are committed into ``views/`` once ``make check-views`` has passed on the built set.
Each committed file names ``flow/views.tcl`` as its generator on its first line. The sign-off's ``rebuilt`` check
compares each committed file with a fresh build (``[[rebuilt]]`` in ``signoff/popa_fdp.toml``), so the committed
set is renewed with ``make handoff`` whenever the final database changes. The views carry no date, run time or
path, so two builds from one database give the same bytes in all four committed files. On r12z, s7's ``rebuilt``
check found every committed file equal to a fresh build (4 of 4), and ``make check-views`` passes on r12z's
built set. Between r2 and r12z only the two timing models changed. The LEF and the pin order of r12z are the
same bytes as those of r2, because the outline, the pins and the straps are frozen.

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

.. list-table:: Outline (r12z, the same as r2)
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

.. list-table:: Pins of the handed-over edges (r12z, ``views/popa_fdp_pin_order.txt``, the same as r2)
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

.. list-table:: Supply straps on TopMetal1 (r12z LEF, the same as r2)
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
The analysis of s7 on r12z held every strap at the supply over its whole length and drew the power of the
workload run.

.. list-table:: Static IR drop (s7)
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - drop
     - share
     - worst instance
   * - VDD
     - 1.79 mV
     - 0.149% of 3%
     - ``clkbuf_leaf_156_clk_regs``
   * - VSS
     - 1.42 mV
     - 0.118% of 3%
     - ``port_clock_0``

.. list-table:: Power on the workload at the typical corner, 1.20 V and 25 C (s7)
   :header-rows: 1
   :widths: 50 50

   * - part
     - power
   * - total
     - 92.1 mW, an average of 77 mA on each rail
   * - internal, switching, leakage
     - 66.0 mW, 26.1 mW, 0.02 mW
   * - clock network, registers, logic, SRAMs
     - 30.4 mW, 45.5 mW, 16.2 mW, 0.05 mW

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

.. list-table:: Insertion delay and spread at the port registers (s7)
   :header-rows: 1
   :widths: 16 14 20 50

   * - clock
     - corner
     - mean arrival
     - largest distance of a port register from the mean
   * - ``clk``
     - slow
     - 4.004 ns
     - 0.792 ns (``u_result/res_data[24]``, 8 of 156 port registers over 0.5 ns)
   * - ``clk``
     - typical
     - 2.694 ns
     - 0.576 ns (8 over)
   * - ``clk``
     - fast
     - 1.920 ns
     - 0.442 ns
   * - ``cmd_clk``
     - slow
     - 1.863 ns
     - 0.030 ns (102 port registers)
   * - ``cmd_clk``
     - typical
     - 1.350 ns
     - 0.025 ns
   * - ``cmd_clk``
     - fast
     - 1.035 ns
     - 0.024 ns

``make port-clocks`` on r12z gives the arrival at the slow corner as ranges: 4.140 to 4.985 ns at the 82 detector
registers, 3.996 to 5.035 ns at the 74 result registers and 1.936 to 1.988 ns at the 102 command registers. The
worst result register, ``res_data[24]``, sits behind one port-register buffer of the third ECO pass, which
drives six result and two detector registers 900 um apart because the pass grouped the strays of both
interfaces together. The s7 figures use the sign-off's own extraction (maximum RC at the slow corner, minimum at
the fast one) and the SDC's ``sg13g2_buf_4`` as the clock driver.

The clock pins load the chip's driver with 0.68 pF (``clk``) and 0.65 pF (``cmd_clk``) at the slow corner
(r12z models), mostly wire from the pin to root buffers that stand away from it. With ``sg13g2_buf_4`` as the
driver the mean arrival of ``clk`` at the slow corner is 4.00 ns, in s7 and in ``make views-compare`` on r12z.
The arrival from an ideal edge at the pin has been measured on r2 only (2.82 ns against 3.37 ns with the driver),
because it needs the ``ideal`` case of ``make views-compare``, which was not run on r12z. The chip's clock
driver should be strong and close to the pins.

In shift mode the tester drives both clock pins at 40 ns (25 MHz), and ``scan_mode`` holds every clock gate
open. The trees are the same as in functional mode, and s7 gives the same insertion delays in both modes. The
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
       A command access whose last word is transferred more than 34 ``clk`` periods and one ``cmd_clk`` period
       after ``rst_n`` rises (275 ns at the nominal periods) is carried out, and an earlier one may be answered
       CORE_IN_RESET (:doc:`interface`, Core reset alone).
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
On r12z the block still misses setup from ``res_ready`` by 0.177 ns at the slow corner and hold from
``det_last`` by 0.033 ns at the fast corner, in s7 and in ``make views-compare`` alike (see `Open items`_).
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

.. list-table:: Models by port group (r12z views, ``python3 scripts/check_views.py --summary build/flow/views``)
   :header-rows: 1
   :widths: 24 36 20 20

   * - ports
     - figure
     - slow
     - fast
   * - ``clk``
     - insertion delay, pin capacitance
     - 2.64 to 4.34 ns, 0.68 pF
     - 1.39 to 2.30 ns, 0.55 pF
   * - ``cmd_clk``
     - insertion delay, pin capacitance
     - 1.24 to 1.30 ns, 0.65 pF
     - 0.82 to 0.89 ns, 0.54 pF
   * - detector inputs
     - setup, hold, capacitance
     - -0.20 ns, 3.05 ns, 66 to 244 fF
     - -0.53 ns, 1.55 ns, 52 to 193 fF
   * - ``det_ready``
     - clock to output at 10 fF
     - 5.17 to 5.24 ns
     - 2.47 to 2.49 ns
   * - ``res_ready``
     - setup, hold, capacitance
     - -0.48 ns, 2.20 ns, 113 fF
     - -0.58 ns, 1.37 ns, 91 fF
   * - result outputs
     - clock to output at 20 fF
     - 4.35 to 5.74 ns
     - 2.11 to 2.81 ns
   * - command inputs
     - setup, hold, capacitance
     - 2.35 ns, 0.47 ns, 28 to 291 fF
     - 0.68 ns, 0.45 ns, 28 to 235 fF
   * - command outputs
     - clock to output at 20 fF, pin capacitance
     - 2.21 to 2.49 ns, 166 to 225 fF
     - 1.31 to 1.39 ns, 130 to 177 fF
   * - ``rst_n``, ``cmd_rst_n``
     - setup, capacitance
     - 0.42 ns, 145 to 333 fF
     - 0.12 ns, 119 to 266 fF
   * - ``scan_mode``, ``scan_en``
     - capacitance
     - 26 fF, 18 fF
     - 22 fF, 18 fF

Setup and hold are the worst of each group, counted from the clock edge at the macro's pin, and the insertion
delay counts from an ideal edge there. Against the models of r2, ``det_ready`` and the latest result outputs come
about 2 ns later at the slow corner, and ``scan_mode`` loads the chip with 26 fF instead of 1.46 pF.

``make views-compare`` times each port group twice at each corner with the same SDC: on the final database with
its SPEF, and on the model inside a wrapper whose port delays are moved by the block's mean arrival. The table
gives the worst slack of each group.

.. list-table:: Worst slack, block and model, at the port budgets (r12z, ``make views-compare``)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ports, check
     - slow block
     - slow model
     - fast block
     - fast model
     - model - block
   * - detector in, setup
     - 0.440 ns
     - 1.285 ns
     - 2.966 ns
     - 3.333 ns
     - +0.845, +0.367
   * - detector in, hold
     - 0.125 ns
     - 0.319 ns
     - -0.033 ns
     - 0.127 ns
     - +0.194, +0.160
   * - detector out, setup
     - 2.423 ns
     - 2.067 ns
     - 3.694 ns
     - 3.528 ns
     - -0.356, -0.166
   * - detector out, hold
     - 1.828 ns
     - 1.768 ns
     - 0.711 ns
     - 0.678 ns
     - -0.059, -0.033
   * - result in, setup
     - -0.177 ns
     - 0.519 ns
     - 2.004 ns
     - 2.307 ns
     - +0.696, +0.304
   * - result in, hold
     - 0.878 ns
     - 1.091 ns
     - 0.124 ns
     - 0.283 ns
     - +0.214, +0.159
   * - result out, setup
     - 0.902 ns
     - 0.546 ns
     - 2.292 ns
     - 2.126 ns
     - -0.356, -0.166
   * - result out, hold
     - 0.960 ns
     - 0.901 ns
     - 0.343 ns
     - 0.311 ns
     - -0.059, -0.033
   * - command in, setup
     - 6.492 ns
     - 6.997 ns
     - 8.970 ns
     - 9.192 ns
     - +0.506, +0.221
   * - command in, hold
     - 0.709 ns
     - 0.728 ns
     - 0.291 ns
     - 0.327 ns
     - +0.019, +0.036
   * - command out, setup
     - 9.377 ns
     - 9.167 ns
     - 10.141 ns
     - 10.036 ns
     - -0.211, -0.104
   * - command out, hold
     - 0.930 ns
     - 0.945 ns
     - 0.409 ns
     - 0.408 ns
     - +0.014, -0.001

Every difference is larger than the rounding of the kit's views (0.1 ps) and of the models (0.01 ps), the
smallest being 1 ps at the command outputs' hold at the fast corner. Note that at the fast corner the model passes
the detector inputs' hold with 0.127 ns where the block misses it by 0.033 ns at ``det_last``, so that hold check
must be taken from the block.

Timing both sides again with ``COMPARE_CASES="budgets mean ideal nominal"`` removes one cause at each step and
splits the differences by cause. This has been done on r2 only. On r12z only the ``budgets`` case was timed, so
the table below and the four paragraphs after it still carry r2's figures (both corners). The way the models
and the comparison are written has not changed since r2, but the size of each cause on r12z has not been measured.

.. list-table:: Causes of the differences, model minus block (still r2, not measured on r12z)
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
pin a slower edge. At the clock pins (0.57 pF and 0.75 pF at the slow corner on r2, mostly wire) this makes the
model's internal clock arrive later than the block's, which is the whole of the row at the outputs.

The models' setup and hold values carry no derate. The chip's derate reaches the clock-to-output arcs, which then
agree with the block, but not the setup and hold arcs, so the block's own 5% on its internal data and clock paths
is missing at the inputs.

What remains after these three is 4 ps or less, except at the command outputs, whose clock-to-output is 11 to
14 ps shorter in the model, early and late. Timed again with every output load at 1 fF, the first point of the
models' load tables, model and block agree within 1 ps at every output. At 374 fF, the second point, the model's
clock-to-output is 17 to 30 ps shorter at the detector and result outputs and up to 0.23 ns shorter at the
command outputs (slow corner, ``FLOW_COMPARE_LOAD``). The model behaves as if the chip's load hung on the cell
that drives the output, while in the block it hangs at the end of the output wire, whose resistance adds to the
delay. The command outputs have the longest wires inside the block (190 to 279 fF of pin capacitance on r2, 166
to 225 fF on r12z), so the chip should keep their load small or time them with the netlist and SPEF.

The models of r12z are therefore optimistic at the inputs, by up to 0.85 ns for setup and 0.21 ns for hold at
the slow corner (0.37 ns and 0.16 ns at the fast corner), against 0.63 ns and 0.22 ns on r2, and pessimistic for
output setup by up to 0.36 ns. A chip path into the block whose slack on the model is smaller than these figures
is held to the port budgets above instead.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, both on the left edge. Chains 0 to 6 hold the ``clk``
flops in seven horizontal bands, and chain 7 holds the ``cmd_clk`` flops.

.. list-table:: Chains (r12z, stitch report ``build/flow/reports/scan_chains.txt`` and ``make scan-check``)
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 1,422 each
   * - 7
     - ``cmd_clk``
     - 147

``make scan-check`` shifted through all eight chains of the final database of r12z (10,101 scan flops, none off
a chain). The longest chain takes 1,422 shift cycles, 56.9 us at 25 MHz. That check shifts in a Verilator run
without cell delays. In s7's timing of the shift mode no scan port misses, but one chain link inside the
register file misses hold at every corner (``u_fit/u_regfile/entry[173]`` to the scan input of ``entry[973]``,
-0.028 ns slow, -0.147 ns typical, -0.194 ns fast), so a shift at the fast corner is not yet assured on r12z.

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

The rows of ``signoff/pending`` below are the checks that s10 left open on r16f. s10 did not run DRC; the DRC run on r16f beside it passed in 4,894 s. No net is over the antenna ratio in s10.

.. list-table:: Open items (s10 on r16f, ``signoff/pending``)
   :header-rows: 1
   :widths: 16 84

   * - check
     - figure
   * - slack
     - Every setup item passes (+0.014 ns at the slow corner, +1.663 ns typical, +2.258 ns fast) and every
       ``func`` hold item (+0.144 / +0.087 / +0.051 ns). Output hold in ``shift`` at ``scan_out[0]`` (from
       ``u_bank_a/gate_error[46]``) misses by 0.020 / 0.040 / 0.042 ns at the slow, typical and fast corners:
       for the chip, 42 ps more delay on its side of ``scan_out[0]`` in shift mode.
   * - clocks
     - Clock slew 232 ps at 8 register clock pins at the typical corner (limit 150 ps), worst
       ``u_fit/u_regfile/entry[647]``. Port skew passes at every corner (0.183 ns at the slow corner, 0 of 156
       port registers over 0.5 ns).
   * - electrical
     - 2 slew misses at the slow corner, ``u_bank_b/_0870_/A2`` and ``_0868_/A2`` (2.542 ns against 2.507 ns),
       the loads of one net that global routing takes round the bank SRAMs; no capacitance or fanout miss, and
       every switching port has a buffer.
   * - record
     - ``runs/signoff.csv`` still holds s2 on r2. s10 moved setup slack (+0.014 against -2.318 ns), hold slack,
       cell area (1.474e6 against 1.357e6 um²), wire length (6.08e6 against 5.77e6 um), power (91.8 against
       86.6 mW) and the endpoint counts beyond their tolerances. The record is renewed with
       ``signoff run --record`` after the closing run only.
