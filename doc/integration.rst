Integration notes
=================

``popa_fdp`` is delivered as one flat hard macro on IHP SG13G2, an L-shaped block of 2330.40 x 1553.58 um with
six SRAMs inside and two clock domains, ``clk`` for the core and ``cmd_clk`` for the command link. The chip
places it beside the detector readout block, feeds it through TopMetal1 straps and drives both clocks, both
resets and the test controls. The ports and registers are specified in :doc:`interface`, and the outline, grid
and clock trees in :doc:`floorplan`.

These notes describe the layout of run r19 with the tenth ECO pass: ``make gds`` of commit 054494c from an empty
``build/`` on eight threads, taken on in its folder through the tenth ECO pass (``make eco10``) with the flow of
commit de4d4d4 (``runs/r19_host_rebuild.rst``). Up to the ninth pass r19 draws the layout of release 1.0 (run
r18, ``runs/r18_release.rst``; the same GDS but for the dates of its records), which in turn equals r17n, the
layout on which the project's analyses were first made (``runs/r17_fresh_build.rst``). The tenth pass clocks 62
registers of the sequencer and the multiply-add one buffer later (48 buffers, one hold buffer, 98 nets routed
again). A figure below that names r17n comes from the layout before the tenth pass and was not measured again;
the outline, pins, straps and chains are frozen and the same on both.

Sign-off run: s18 (``signoff run signoff/popa_fdp.toml --record -j 12`` at commit 0341d79, the flow and views of
de4d4d4) on r19 with the tenth pass, 2026-12-27. ``make views-compare``, ``make port-clocks`` and ``make
check-views`` ran on the same final database that day. The committed hand-off views are this layout's (commit
de4d4d4), and the ``rebuilt`` check of s18 found each equal to a fresh build (4 of 4).

The block is signed off on this layout: s18 ended **SIGNOFF PASS** with 30 groups passed, DRC included, and no row
in ``signoff/pending`` (the file is removed), and s19 (the same with ``--release``, commit e0bb383) ended **SIGNOFF
PASS** with the release bars, 31 groups passed, its ``record`` item matching s18's figures. Setup is met at every
corner (+0.098 ns at the slow corner) and hold in both modes at every corner (+0.051 ns at the fast corner), the
port registers lie within 0.19 ns of their clock's mean arrival at the slow corner, and no clock pin sees more than
110 ps of slew at the typical corner. Release 1.0 (tag ``v1.0``) is r18's layout with nine ECO passes, signed off
by s16 with the release bars.

Hand-off views
--------------

``make views`` builds every view from ``build/flow/final.odb`` and the SPEF files beside it, and ``make handoff``
copies the four views that are committed into ``views/`` once ``make check-views`` has passed on the built set.
Each committed file names ``flow/views.tcl`` as its generator on its first line. The sign-off's ``rebuilt`` check
compares each committed file with a fresh build (``[[rebuilt]]`` in ``signoff/popa_fdp.toml``), so the committed
set is renewed with ``make handoff`` whenever the final database changes. The views carry no date, run time or
path, so two builds from one database give the same bytes in all four committed files. The LEF and the pin order
are the same bytes as those of the first routed layout, because the outline, the pins and the straps are frozen;
only the two timing models follow the layout.

.. list-table:: Views (sizes of the build of r19 with the tenth ECO pass)
   :header-rows: 1
   :widths: 38 40 12 10

   * - file
     - contents
     - size
     - kept
   * - ``views/popa_fdp.lef``
     - abstract: outline, pins, obstructions
     - 27.0 kB
     - committed
   * - ``views/popa_fdp_slow_1p08V_125C.lib``
     - timing model at 1.08 V, 125 C
     - 102.9 kB
     - committed
   * - ``views/popa_fdp_fast_1p32V_m40C.lib``
     - timing model at 1.32 V, -40 C
     - 102.9 kB
     - committed
   * - ``views/popa_fdp_pin_order.txt``
     - pins of the notch edge and the top edge, in order, with layer and position
     - 3.8 kB
     - committed
   * - ``build/flow/views/popa_fdp.gds``
     - layout
     - 112.0 MB
     - built
   * - ``build/flow/views/popa_fdp.v``, ``popa_fdp_pwr.v``
     - netlist without and with supply pins
     - 16.4 MB, 24.4 MB
     - built
   * - ``build/flow/views/popa_fdp.spef``
     - parasitics, a copy of the final stage's nominal ``final.spef``
     - 99.1 MB
     - built
   * - ``build/flow/views/popa_fdp.func.sdc``, ``popa_fdp.shift.sdc``
     - constraints of each mode as read by the flow
     - 53.3 kB, 58.6 kB
     - built

``make check-views`` holds the built set to the outline, to the pins and to each other, and passes on the set of
r19 with the tenth ECO pass (2026-12-27).
It also requires of each model a setup and a hold arc at every input (a setup arc alone at the two resets), a
clock-to-output arc at every output, an insertion delay at both clock pins and a capacitance at every pin. The
built SDC files name registers inside the block as reference pins, so they serve only for timing the netlist with
its SPEF.

Placement
---------

The macro is placed in R0. Its LEF gives no symmetry, and the pin order is given for R0. A quarter turn would
also lay the vertical TopMetal1 straps parallel to the chip's TopMetal2, which runs horizontally in the kit, so
that the chip's stripes would no longer cross them.

.. list-table:: Outline (r17n, the same since the first routed layout)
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

.. list-table:: Pins of the handed-over edges (r17n, ``views/popa_fdp_pin_order.txt``, the same since the first routed layout)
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

.. list-table:: Supply straps on TopMetal1 (r17n LEF, the same since the first routed layout)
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
The analysis of s18 held every strap at the supply over its whole length and drew the power of the
workload run.

.. list-table:: Static IR drop (s18 on r19 with the tenth ECO pass)
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - drop
     - share
     - worst instance
   * - VDD
     - 1.76 mV
     - 0.146% of 3%
     - ``clkbuf_leaf_156_clk_regs``
   * - VSS
     - 0.99 mV
     - 0.083% of 3%
     - ``clkbuf_8_99_0_clk_regs``

.. list-table:: Power on the workload at the typical corner, 1.20 V and 25 C (s18 on r19 with the tenth ECO pass)
   :header-rows: 1
   :widths: 50 50

   * - part
     - power
   * - total
     - 91.93 mW, an average of 77 mA on each rail
   * - internal, switching, leakage
     - 66.14 mW, 25.76 mW, 0.02 mW
   * - clock network, registers, logic, SRAMs
     - 30.39 mW, 45.48 mW, 16.01 mW, 0.05 mW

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

.. list-table:: Insertion delay and spread at the port registers (s18 on r19 with the tenth ECO pass, sign-off extraction, ``sg13g2_buf_4`` driving the pin)
   :header-rows: 1
   :widths: 16 14 20 50

   * - clock
     - corner
     - mean arrival
     - largest distance of a port register from the mean
   * - ``clk``
     - slow
     - 2.896 ns
     - 0.184 ns (``u_result/res_data[26]``, 0 of 156 port registers over 0.5 ns)
   * - ``clk``
     - typical
     - 1.848 ns
     - 0.102 ns
   * - ``clk``
     - fast
     - 1.252 ns
     - 0.059 ns
   * - ``cmd_clk``
     - slow
     - 1.812 ns
     - 0.030 ns (``u_link/cmd_tx_data[13]``, 102 port registers, none over 0.6 ns)
   * - ``cmd_clk``
     - typical
     - 1.312 ns
     - 0.025 ns
   * - ``cmd_clk``
     - fast
     - 1.004 ns
     - 0.024 ns

``make port-clocks`` on r19's final database with the tenth ECO pass (the flow's extraction, slow corner, the
SDC's driver; run on 2026-12-27 in r19's folder) gives the arrivals by group:

.. list-table:: Clock arrival by group (r19 with the tenth ECO pass, ``make port-clocks``, slow corner)
   :header-rows: 1
   :widths: 26 12 12 14 12 12 12

   * - group
     - clock
     - pins
     - min
     - mean
     - max
     - spread
   * - detector port registers
     - ``clk``
     - 82
     - 2.991 ns
     - 3.037 ns
     - 3.169 ns
     - 0.178 ns
   * - result port registers
     - ``clk``
     - 74
     - 2.904 ns
     - 3.016 ns
     - 3.234 ns
     - 0.330 ns
   * - command port registers
     - ``cmd_clk``
     - 102
     - 1.883 ns
     - 1.893 ns
     - 1.935 ns
     - 0.052 ns
   * - SRAM clock pins
     - ``clk``
     - 6
     - 2.424 ns
     - 2.918 ns
     - 3.398 ns
     - 0.974 ns
   * - register file
     - ``clk``
     - 1,024
     - 3.281 ns
     - 3.399 ns
     - 3.531 ns
     - 0.250 ns
   * - execution units
     - ``clk``
     - 1,129
     - 2.586 ns
     - 2.859 ns
     - 3.171 ns
     - 0.584 ns
   * - the rest
     - ``clk``
     - 7,801
     - 2.260 ns
     - 3.021 ns
     - 3.961 ns
     - 1.701 ns
   * - every register
     - ``clk``
     - 9,960
     - 2.260 ns
     - 3.042 ns
     - 3.961 ns
     - 1.701 ns
   * - every register
     - ``cmd_clk``
     - 147
     - 1.883 ns
     - 1.903 ns
     - 1.949 ns
     - 0.066 ns

The spread inside the block is timed by sign-off with the layout's own wires, and setup and hold are met at every
corner with it. For the chip only the port registers count: they lie within 0.2 ns of their clock's mean
arrival on the flow's extraction.

The clock pins load the chip's driver with 0.261 pF (``clk``) and 0.632 pF (``cmd_clk``) at the slow corner, 0.217
pF and 0.520 pF at the fast one (models of r19 with the tenth ECO pass). The models give the insertion delay from
an ideal edge at the pin as a range over the registers: ``clk`` 1.817 to 3.436 ns slow and 0.819 to 1.680 ns fast,
``cmd_clk`` 1.199 to 1.264 ns slow and 0.792 to 0.859 ns fast. The ``ideal`` case of ``make views-compare`` times
the block from such an edge; the chip's clock driver adds its own delay into the pin's load and should be strong
and close to the pins.

In shift mode the tester drives both clock pins at 40 ns (25 MHz), and ``scan_mode`` holds every clock gate
open. The trees are the same as in functional mode. In s18 the shift mode counts 168 ``clk`` port registers, the
scan ports' included, which lie within 0.74 ns of the mean arrival at the slow corner (limit 1.2 ns), and 104
``cmd_clk`` port registers within 0.04 ns. The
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

The block is timed against these budgets at its pins in functional mode, counted from the mean clock arrival at its
registers (``constraints/popa_fdp.func.sdc``). The neighbours must leave the block the rest of each period. On r19
with the tenth ECO pass every port group meets them at the slow, typical and fast corners (s18, and ``make
views-compare`` at the slow and fast corners below). Counted from the clock edge at the macro's pin instead, an
input budget grows and an output budget shrinks by the insertion delay of `Clocks`_.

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

The scan ports carry the arcs of the chain ends in this mode too: a setup and hold check at each ``scan_in``
(the first scan flop's scan input) and a clock-to-output arc at each ``scan_out``. They are the
figures for ``shift`` only in so far as the chip times that mode with the same models.

.. list-table:: Models by port group (views of r19 with the tenth ECO pass, committed at de4d4d4;
   ``python3 scripts/check_views.py --summary build/flow/views``)
   :header-rows: 1
   :widths: 24 36 20 20

   * - ports
     - figure
     - slow
     - fast
   * - ``clk``
     - insertion delay, pin capacitance
     - 1.817 to 3.436 ns, 0.261 pF
     - 0.819 to 1.680 ns, 0.217 pF
   * - ``cmd_clk``
     - insertion delay, pin capacitance
     - 1.199 to 1.264 ns, 0.632 pF
     - 0.792 to 0.859 ns, 0.520 pF
   * - detector inputs
     - setup, hold, capacitance
     - 0.720 ns, 2.012 ns, 5 to 157 fF
     - 0.168 ns, 0.872 ns, 5 to 129 fF
   * - ``det_ready``
     - clock to output at 10 fF, pin capacitance
     - 4.305 to 4.367 ns, 41 fF
     - 1.885 to 1.901 ns, 32 fF
   * - ``res_ready``
     - setup, hold, capacitance
     - -0.134 ns, 1.749 ns, 6 fF
     - -0.141 ns, 0.816 ns, 6 fF
   * - result outputs
     - clock to output at 20 fF, pin capacitance
     - 3.581 to 3.953 ns, 5 to 121 fF
     - 1.578 to 1.705 ns, 4 to 96 fF
   * - command inputs
     - setup, hold, capacitance
     - 2.385 ns, 0.432 ns, 28 to 290 fF
     - 0.704 ns, 0.425 ns, 28 to 234 fF
   * - command outputs
     - clock to output at 20 fF, pin capacitance
     - 2.183 to 2.444 ns, 163 to 223 fF
     - 1.279 to 1.365 ns, 128 to 175 fF
   * - ``rst_n``, ``cmd_rst_n``
     - setup, capacitance
     - 0.339 ns, 6 to 144 fF
     - 0.065 ns, 6 to 119 fF
   * - ``scan_in``
     - setup, hold, capacitance
     - -0.577 ns, 1.971 ns, 3 to 302 fF
     - -0.190 ns, 0.892 ns, 3 to 239 fF
   * - ``scan_out``
     - clock to output, pin capacitance
     - 2.416 to 4.166 ns, 2 to 184 fF
     - 1.345 to 1.827 ns, 2 to 146 fF
   * - ``scan_mode``, ``scan_en``
     - capacitance
     - 26 fF, 18 fF
     - 22 fF, 17 fF

Setup and hold are the worst of each group, counted from the clock edge at the macro's pin, and the insertion
delay counts from an ideal edge there. Against the models of r12z (before the fifth to ninth ECO passes) the
``clk`` pin loads the chip with 0.26 pF instead of 0.68 pF, the largest detector input with 157 fF instead of
244 fF and ``res_ready`` with 6 fF instead of 113 fF, and the latest result output comes 1.8 ns earlier at the
slow corner. The fifth pass put a buffer beside each port whose net meets logic, and the seventh routed the
root net ``clk`` inside its pins' box; the share of each pass in these changes was not measured.

``make views-compare`` times each port group twice at each corner with the same SDC: on the final database with
its SPEF, and on the model inside a wrapper whose port delays are moved by the block's mean arrival. The table
gives the worst slack of each group (r19's final database with the tenth ECO pass and its views, run on 2026-12-27,
``build/flow/views_compare/table.txt``, case ``budgets``).

.. list-table:: Worst slack, block and model, at the port budgets (r19 with the tenth ECO pass, ``make views-compare``)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ports, check
     - slow block
     - slow model
     - fast block
     - fast model
     - model - block
   * - detector in, setup
     - 0.804 ns
     - 1.212 ns
     - 3.031 ns
     - 3.226 ns
     - +0.408, +0.195
   * - detector in, hold
     - 0.247 ns
     - 0.571 ns
     - 0.109 ns
     - 0.223 ns
     - +0.323, +0.114
   * - detector out, setup
     - 2.460 ns
     - 2.351 ns
     - 3.703 ns
     - 3.629 ns
     - -0.109, -0.074
   * - detector out, hold
     - 1.794 ns
     - 1.617 ns
     - 0.702 ns
     - 0.650 ns
     - -0.178, -0.052
   * - result in, setup
     - 0.621 ns
     - 0.967 ns
     - 2.260 ns
     - 2.435 ns
     - +0.346, +0.175
   * - result in, hold
     - 0.475 ns
     - 0.788 ns
     - 0.169 ns
     - 0.279 ns
     - +0.312, +0.110
   * - result out, setup
     - 1.809 ns
     - 1.702 ns
     - 2.813 ns
     - 2.740 ns
     - -0.107, -0.073
   * - result out, hold
     - 0.944 ns
     - 0.767 ns
     - 0.357 ns
     - 0.305 ns
     - -0.177, -0.052
   * - command in, setup
     - 6.493 ns
     - 6.985 ns
     - 8.972 ns
     - 9.187 ns
     - +0.492, +0.215
   * - command in, hold
     - 0.715 ns
     - 0.740 ns
     - 0.295 ns
     - 0.331 ns
     - +0.025, +0.037
   * - command out, setup
     - 9.386 ns
     - 9.187 ns
     - 10.145 ns
     - 10.046 ns
     - -0.199, -0.099
   * - command out, hold
     - 0.936 ns
     - 0.944 ns
     - 0.408 ns
     - 0.405 ns
     - +0.009, -0.003

Every difference at the port budgets is larger than the rounding of the kit's views (0.1 ps) and of the
models (0.01 ps), the smallest being 3 ps at the command outputs' hold at the fast corner. The model is
optimistic wherever the difference is positive: at every input, for setup and hold, at both corners.

Timing both sides again with ``COMPARE_CASES="budgets mean ideal nominal"`` removes one cause at each step and
splits the differences by cause. The table gives, for each cause, the change in the difference from one case to
the next, over the three port groups (r19 with the tenth ECO pass, both corners, from the same ``table.txt``; the
worst port of a group may change between cases). Rounded to 10 ps, every range is the one that r17n gave.

.. list-table:: Causes of the differences, model minus block (r19 with the tenth ECO pass, slow corner; fast corner in brackets)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cause
     - input setup
     - input hold
     - output setup
     - output hold
   * - reference register (``budgets`` to ``mean``)
     - +0.09 to +0.15 ns (+0.05 to +0.06)
     - +0.09 to +0.15 ns (+0.05 to +0.06)
     - -0.09 to -0.15 ns (-0.05 to -0.06)
     - -0.09 to -0.15 ns (-0.05 to -0.06)
   * - driving cells (``mean`` to ``ideal``)
     - -0.01 to +0.18 ns (+0.02 to +0.06)
     - -0.16 to +0.03 ns (-0.07 to -0.02)
     - -0.12 to +0.04 ns (-0.06 to -0.01)
     - -0.03 to +0.11 ns (+0.01 to +0.06)
   * - derates (``ideal`` to ``nominal``)
     - +0.21 to +0.27 ns (+0.09 to +0.11)
     - +0.09 to +0.15 ns (+0.06 to +0.07)
     - 1 ps or less
     - 1 ps or less
   * - what remains (``nominal``)
     - under 1 ps
     - under 1 ps
     - +1 to +9 ps (+1 to +11)
     - -1 to -8 ps (-1 to -8)

The block's budgets count from one register near the mean arrival, whose clock path carries the 5% derate, late
for setup and early for hold. The model cannot see that register, and the wrapper counts from the mean itself.

The chip's drivers see each pin's capacitance as one lump, and the model adds its internal delays, measured
from ideal edges, on top. In the block the same driver sees the wire's resistance, and the first cell behind the
pin a slower edge. The command group, whose inputs and clock pin carry the most wire (up to 290 fF and 0.63 pF
at the slow corner), shows the largest share, at the slow corner with the opposite sign to the stream ports.

The models' setup and hold values carry no derate. The chip's derate reaches the clock-to-output arcs, which then
agree with the block, but not the setup and hold arcs, so the block's own 5% on its internal data and clock paths
is missing at the inputs.

What remains after these three is under 1 ps at the inputs and 1 to 2 ps at the stream outputs. At the command
outputs the model's clock-to-output is 8 to 11 ps shorter, early and late. Timed again in the ``nominal`` case with
every output load at 1 fF, the first point of the models' load tables (``FLOW_COMPARE_LOAD=0.001``, both sides run
with ``flow/views_compare.tcl`` at commit 1cf0186), model and block agree within 1 ps at every output at both
corners, so the model behaves as if the chip's load hung on the cell that drives the output, while in the block it
hangs at the end of the output wire, whose resistance adds to the delay. The command outputs have the longest wires
inside the block (163 to 223 fF of pin capacitance on r17n and on r19 with the tenth ECO pass), so the chip should
keep their load small or time them with the netlist and SPEF.

The models of r19 with the tenth ECO pass, like r17n's, are therefore optimistic at the inputs, by up to 0.49 ns
for setup and 0.32 ns for hold at the slow corner (0.22 ns and 0.11 ns at the fast corner), and pessimistic for
output setup by up to 0.20 ns and for output hold by up to 0.18 ns. A chip path into the block whose slack on the
model is smaller than these figures is held to the port budgets above instead.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, both on the left edge. Chains 0 to 6 hold the ``clk``
flops in seven horizontal bands, and chain 7 holds the ``cmd_clk`` flops.

.. list-table:: Chains (r17n, stitch report ``build/flow/reports/scan_chains.txt`` and ``make scan-check``)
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

``make scan-check`` shifted through all eight chains of the final database of r19 with the tenth ECO pass (10,101
scan flops, none off a chain) on 2026-12-27, as it had on r17n's. The longest chain takes 1,422 shift cycles, 56.9
us at 25 MHz. That check shifts in a Verilator run without cell delays. s18 times the ``shift`` mode at the slow,
typical and fast corners, and every setup and hold item of it passes, the chain links and the scan ports included.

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

``signoff/pending`` has no row (the file is removed): s18 passed every check on r19 with the tenth ECO pass, as s14
on r17n and s16 on r18 did with the release bars. What the sign-off does not cover, and what these notes leave to
the chip:

- Capture mode (``scan_mode`` high, ``scan_en`` low) has no SDC and has not been timed.
- The chip's rules across the outline, such as well spacing to its own cells, have not been checked.
- No peak current and no power at the slow or fast corner were computed.
- The models are optimistic at the inputs by the margins of `Timing at the pins`_; chip paths with less slack
  than those are held to the port budgets.
