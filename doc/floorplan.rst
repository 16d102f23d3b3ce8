Floorplan
=========

``popa_fdp`` is an L-shaped hard macro of 2330.40 x 1553.58 um with the lower-right notch of 932.16 x
619.92 um removed. The notch holds the detector readout block, so the detector stream enters on the notch's
vertical edge. The four accumulator SRAMs stand in a column along the west edge, the result buffer takes the
top-right corner and the response table sits on the notch's top edge. The fit cluster fills the band between
them. The flow builds this floorplan in ``flow/floorplan.tcl``, which finds every SRAM, unit and port by
query, and ``scripts/check_floorplan.py`` holds the placed design to it in CI.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die bounding box
     - 2330.40 x 1553.58 um, 1.500 to 1
   * - notch (lower right)
     - 932.16 x 619.92 um, 40.0% of the width and 39.9% of the height
   * - die area
     - 3.043 mm²
   * - core inset
     - 15.36 um at the sides, 15.12 um at top and bottom, also along the notch
   * - core area
     - 2.925 mm²
   * - rows outside SRAMs and halos
     - 2.286 mm²
   * - site grid
     - 0.48 x 3.78 um, with routing tracks at 0.48 um (vertical) and 0.42 um (horizontal) on Metal1 to Metal5

The outline is a true rectilinear die (six vertices in the DEF). The rows follow the L, and routing
obstructions on every layer cover the notch, 0.5 um clear of its edges so that the notch pins keep their
spacing.

Die size
--------

We size the die from the synthesized netlist at 7.5 ns. Utilization is the placed standard-cell area after scan
insertion, before the clock tree and repair, over the core area outside the SRAMs and their halos. The rows
stop at the halos, so the row area is that denominator. The target is 50% at the first placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - area
   * - cells from synthesis, buffers and ties aside (51,577 cells)
     - 0.923 mm²
   * - 9,621 flops replaced by scan flops (14.5 um² each)
     - +0.140 mm²
   * - 11,369 tie cells, mostly for the reset pins of flops without a reset
     - +0.083 mm²
   * - placed at the first placement
     - 1.145 mm²
   * - rows needed at 50%
     - 2.290 mm²
   * - six SRAMs and their 20 um halos, inside the core
     - 0.639 mm²
   * - core needed
     - 2.929 mm²

With the width 1.5 times the height, a 40% notch and the core inset, the core of the L is about
``1.26 H² - 0.076 H`` mm² for a height of H mm, so the core needs a height of 1.555 mm. We rounded to 411 rows of
3.78 um (1553.58 um), which give 50.1%. The first placement of the current netlist measures 51.57% (run p6). The
netlist is mapped by ABC for delay with area recovery (``flow/abc.script``). An earlier area-oriented mapping
broke wide multiplexers into small gates and gave 80,300 cells (1.053 mm²) and a die of 429 rows.

The planning estimate was 0.65 mm² of cells and a die of 1.9 x 1.3 mm. The synthesized RTL is 1.4 times
that, mainly because the FMA and the multiplier (0.18 mm²), the sequencer (0.11 mm²) and the background stage
(0.12 mm²) came out larger than planned. The outline is fixed at RTL freeze, and a later change of cell area
moves the utilization by about one point for every 22,900 um².

Regions
-------

The floorplan is sized region by region. The table gives the units that the first placement of run p5 put in each
region, the area of all cells placed there (scan flops and tie cells included) and the density over the rows
there, counting each cell by its center as ``scripts/check_floorplan.py`` does. A unit is listed where most of its
area lands.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - region
     - units
     - cells (mm²)
     - density
   * - lower channel, between ``u_acc0`` and ``u_acc1`` and east to the notch edge
     - ``u_bank_a``, ``u_front``, ``u_bg``, ``u_cfg``
     - 0.331
     - 51.1%
   * - upper channel, between ``u_acc2`` and ``u_acc3``
     - ``u_bank_b``, most of ``u_fit/u_samples``
     - 0.194
     - 51.1%
   * - east of the SRAM column, around the fence
     - ``u_fit/u_seq``, ``u_fit/u_wind``, ``u_result``, ``u_bridge``, ``u_link``, the rest of ``u_fit/u_samples``
     - 0.242
     - 45.5%
   * - fit cluster (fence ``fit_cluster``)
     - ``u_fit/u_regfile``, ``u_fit/u_fma``, ``u_fit/u_mul``, ``u_fit/u_operand``
     - 0.378
     - 52.0%

Outside the fence the global placer spreads the units freely, so the boundaries between the other regions are a
guide. The lower channel runs east under ``u_acc1`` to the notch edge and is the largest free area, so the
background stage and the configuration registers settle there, beside bank A and the front end. The densest 100 um
square of p5's first placement holds 69% of its rows (66.9% in run p6).

The fit cluster is a fence whose size follows from its cell area (0.378 mm² with scan flops and tie cells) at 52%
density. It fills the band between ``u_tbl`` and ``u_res`` from the east edge westward, 1242 um wide and 586 um
tall. A 20 um strip stays free along the pin edges of ``u_res`` and ``u_tbl`` for their read registers. The placer
takes a fence for its bounding box, so the fence is one rectangle that holds neither an SRAM nor a halo. An
L-shaped fence that reached down beside ``u_tbl`` packed the FMA to 99% in places, because the placer spread cells
over ``u_tbl`` that legalization then had to crowd back. The area west of the fence and west of ``u_tbl`` above
the notch takes the sequencer, the sample buffers and wind mapping instead, next to the inner corner of the L. At
the first placement of the current netlist (run p6) the fence's bounding box is 24.87% of the core (at most 40% is
allowed), and its density is 52.0% (at most 55%).

Every scan flop has a reset pin, so a flop without a reset comes out of synthesis with a tie cell of its own.
``flow/global_place.tcl`` runs one placement pass and keeps one tie per flop, in the fence too. Ties shared
between up to eight nearby reset pins traded cell area for routed wires in the register file, and global routing
then overflowed 488 times against 222 with a tie per flop (runs r7b and r7c). A fence sized for 45% instead (run
r3) reached within 60 um of the SRAM column's east end and crowded the rest of the logic to 54%, and global
routing then overflowed across the middle band, so the fence keeps its size.

The fence holds only through global placement and scan stitching. ``flow/place.tcl`` releases it before the
first repair, because legalization with the fence and its new repair cells moved every cell by 52 um on
average in one run (wire length +123%), while the same database legalized in seconds with 0.6 um once the
fence was gone. The cells stay where the fenced placement put them, and repair and hold buffers then take the
nearest free sites, inside the old fence too. That also relieves the strip below ``u_res``, where the hold
buffers of the SRAM inputs had been legalized up to 898 um away.

SRAMs
-----

Every SRAM stands in R0 or MX, never turned, so that its vertical Metal4 supply pins cross the horizontal
Metal5 grid above it. Its pins are on one long edge, which faces the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14 30

   * - name
     - instance
     - orientation
     - pins face
     - place
   * - ``u_acc0``
     - ``u_bank_a/u_sram_even``
     - MX
     - north
     - bottom-left corner
   * - ``u_acc1``
     - ``u_bank_a/u_sram_odd``
     - R0
     - south
     - west edge, above the lower channel
   * - ``u_acc2``
     - ``u_bank_b/u_sram_even``
     - MX
     - north
     - back to back with ``u_acc1``, 20 um apart
   * - ``u_acc3``
     - ``u_bank_b/u_sram_odd``
     - R0
     - south
     - top-left corner
   * - ``u_res``
     - ``u_result/u_res``
     - R0
     - south
     - top-right corner
   * - ``u_tbl``
     - ``u_fit/u_wind/u_tbl``
     - MX
     - north
     - on the notch's top edge, flush right

The two channels share the height left by the four SRAMs equally, so each is about 514 um tall. The SRAMs
stand flush with the core edge, and the rows stop 20 um short of every SRAM edge. Those halos are the keep-outs
that the check measures.

Pins
----

Each edge takes its pins in a fixed order, spread evenly over a span that stays clear of the SRAMs, on the
tracks of the layer that crosses the edge. ``flow/floorplan.tcl`` writes the order and the positions to
``build/flow/pin_order.txt``. The order of the notch edge and the top edge is handed over in
``views/popa_fdp_pin_order.txt``, which ``flow/views.tcl`` writes from the final database.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - edge
     - layer
     - pins, in order
   * - notch, vertical edge, bottom to top
     - Metal3
     - ``det_data[0]`` to ``det_data[31]``, ``det_valid``, ``det_last``, ``det_ready``
   * - top, between ``u_acc3`` and ``u_res``, west to east
     - Metal2
     - ``clk``, ``rst_n``, ``res_ready``, ``res_valid``, ``res_last``, ``res_data[0]`` to ``res_data[31]``
   * - left, beside the upper channel, bottom to top
     - Metal3
     - ``cmd_clk``, ``cmd_rst_n``, ``cmd_rx_data[0..15]``, ``cmd_rx_first``, ``cmd_rx_valid``, ``cmd_rx_ready``,
       ``cmd_tx_data[0..15]``, ``cmd_tx_first``, ``cmd_tx_valid``, ``cmd_tx_ready``, ``scan_en``, ``scan_mode``,
       ``scan_in[0..7]``, ``scan_out[0..7]``

Signals are routed on Metal2 to Metal5. The supply pins are the TopMetal1 straps. TopMetal2 belongs to the
chip.

Power grid
----------

``flow/pdn.tcl`` builds the grid before placement. Metal1 rails (0.44 um) follow the rows and are fed by via
stacks from vertical TopMetal1 straps, 3.2 um wide at a pitch of 100.32 um with VDD and VSS alternating. The
straps are the block's supply pins. Over each SRAM a macro grid of horizontal Metal5 stripes (2.0 um, every 6 um
alternating VDD and VSS) crosses the SRAM's vertical Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and reaches
up to the straps. ``VDDARRAY!`` joins VDD. Metal1 and Metal5 both run horizontally, so Metal5 straps over the
logic would only double the rails and take tracks from the register file, and we keep Metal5 for the macro grids.
At this pitch the sign-off IR run (s16) gives a static drop of 0.146% on VDD and 0.083% on VSS, against a limit of
3% on each rail. The straps avoid the notch, because the core follows the L.

Clocking
--------

``clk`` enters on the top edge near the die's center line and reaches 9,954 scan flops (the seven ``clk`` chains
of 1,422 in the final layout), 96 clock gates (64 in the sample buffers and 32 in the register file) and the six
SRAM clock pins. ``cmd_clk`` enters on the left edge beside the command link and reaches 147 flops of ``cmd_link``
and ``cmd_bridge``. The clocks are asynchronous, and every path between them goes through ``cmd_bridge`` with a
bound of one core period.

``flow/cts.tcl`` builds both trees in one call. Each clock gate first gets a clone for every group of eight of its
flops, placed at their center, because the placer spreads a word of the register file or the sample buffers along
the bit slices, up to 700 um wide, and a tree below one gate then had leaves across that span with up to 619 ps of
slew (run r2). The 96 gates become 384, each beside its flops. The tree uses ``sg13g2_buf_4``, ``sg13g2_buf_8``
and a ``sg13g2_buf_16`` root, with a buffer at least every 200 um, and the leaves are clusters of at most eight
sinks within 60 um, since the kit limits every net to a fanout of eight. With a buffer every 100 um the path from
the root to a leaf passed 17 buffers, 2.5 ns of the 3.4 ns of insertion at the slow corner. The builder takes the
gates for macros and puts them on a tree of their own, in clusters of at most four gates within 100 um. After the
build each gate is moved onto the register tree, to the net that drives the leaf buffer nearest to it, one level
above the registers, and the emptied gate tree is removed. ``cmd_clk`` gets its own small tree, whose first-level
buffers drove 16 sinks and are split after the build. Clock nets take the signal layers, Metal2 to Metal5. Held to
Metal3 and above (run r5), every clock pin needed a via stack through Metal2 and the global-route overflow in the
register file tripled.

The SRAM clock pins are taken off the clock net before the build, because the builder would otherwise put
the SRAMs on a separate macro tree with a latency of its own. After the build each SRAM joins the nearest leaf
net of the register tree that drives only flops and has fewer than eight sinks, so that the read data
registers beside it see the same clock. After the tree the SDC is read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival, and setup and hold are repaired with both
corners loaded.

The budgets for the tree follow from the port budgets. Every port is constrained against the mean clock arrival of
its domain, so a port register whose clock arrives late by *d* loses *d* of its input hold margin, whose minimum
input delay is 0 ns, and of its output setup budget. A port register may therefore stray by at most 0.5 ns on
``clk`` and 0.6 ns on ``cmd_clk``, the limits that sign-off applies, and the ECO stage gives every detector or
result port register whose clock strays by more than 0.25 ns from the mean on the extracted wires a buffer of its
own, on the tree net whose arrival brings it nearest the mean. Between registers inside the block, hold repair
makes up for skew at the cost of buffers, so the tree aims at a small spread rather than a bound, and
``make port-clocks`` reports the spread and insertion of the port registers, SRAMs, register file, execution units
and the rest.

Scan
----

``flow/scan.tcl`` swaps every flop for its scan twin before the power grid exists and ties every scan enable
to ``scan_en``. After global placement ``flow/stitch.tcl`` stitches eight chains by location. Chains 0 to 6 hold
the ``clk`` flops, cut into seven horizontal bands of equal count, and chain 7 holds the ``cmd_clk`` flops. A
chain snakes through an even number of sub-rows, so it starts and ends on the west side near its scan ports. A
flop whose output feeds only the D input of another flop keeps that flop as its chain successor. Synchronizer
stages therefore drive only their next stage, and no chain ends on a first stage.

Checks
------

``make ci-flow`` runs synthesis, floorplan, scan, power grid, global placement with legalization and
stitching, then ``check_setup`` in both modes. It stops on an unconstrained endpoint, an unclocked register, a
missing port delay (the two asynchronous resets aside), any SDC name that matches nothing, an illegal SRAM
placement and an unconnected supply pin. ``make check-floorplan`` then runs ``scripts/check_floorplan.py`` on
the stitched DEF and the figures of the first placement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - outline
     - six-vertex L, 1.5 to 1, notch 40% by 40% at the lower right
   * - utilization
     - 48% to 52% at the first placement
   * - fit cluster
     - bounding box at most 40% of the core, density at most 55%, every member inside the fence
   * - SRAMs
     - six, each in its named orientation, R0 or MX only
   * - halos
     - no cell within 20 um of an SRAM
   * - pins
     - each port on its edge, signals on Metal2 to Metal5, supplies on TopMetal1
   * - grid
     - no TopMetal2, no Metal5 outside the SRAMs
   * - scan
     - eight chains from ``scan_in`` to ``scan_out``, chains 0 to 6 on ``clk`` and 7 on ``cmd_clk``, every scan
       flop on one chain, no chain ending on a flop whose output only feeds another flop's D input

The check is seen to fail by ``--selftest``, which writes a six-SRAM DEF with ``u_tbl`` turned R90 into
``build/flow/selftest`` and expects the orientation rule to reject it.
