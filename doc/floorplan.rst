Floorplan
=========

``popa_fdp`` is an L-shaped hard macro of 2432.64 x 1621.62 um with the lower-right notch of 972.96 x
650.16 um removed. The notch holds the detector readout block, so the detector stream enters on the notch's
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
     - 2432.64 x 1621.62 um, 1.500 to 1
   * - notch (lower right)
     - 972.96 x 650.16 um, 40.0% of the width and 40.1% of the height
   * - die area
     - 3.312 mm²
   * - core inset
     - 15.36 um at the sides, 15.12 um at top and bottom, also along the notch
   * - core area
     - 3.190 mm²
   * - rows outside SRAMs and halos
     - 2.551 mm²
   * - site grid
     - 0.48 x 3.78 um, with routing tracks at 0.48 um (vertical) and 0.42 um (horizontal) on Metal1 to Metal5

The outline is a true rectilinear die (six vertices in the DEF). The rows follow the L, and routing
obstructions on every layer cover the notch, 0.5 um clear of its edges so that the notch pins keep their
spacing.

Die size
--------

We sized the die from the first synthesis of the RTL at 7.5 ns. Utilization is the placed standard-cell area
after scan insertion, before the clock tree and repair, over the core area outside the SRAMs and their halos.
The rows stop at the halos, so the row area is that denominator. The target is 50% at the first placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - area
   * - cells from synthesis, buffers and ties aside (80,300 cells)
     - 1.053 mm²
   * - 9,401 flops replaced by scan flops (16.3 um² each)
     - +0.153 mm²
   * - tie cells for flops without a reset, and rounding
     - +0.063 mm²
   * - placed at the first placement
     - 1.269 mm²
   * - rows needed at 50%
     - 2.539 mm²
   * - six SRAMs and their 20 um halos, inside the core
     - 0.642 mm²
   * - core needed
     - 3.181 mm²

With the width 1.5 times the height, a 40% notch and the core inset, the core of the L is about
``2.52 H² - 0.076 H`` mm², so the core needs a height of 1.62 mm. We rounded to 429 rows of 3.78 um. A
first run at 424 rows gave 51.3%, and 429 rows give 49.7%. The planning estimate was 0.65 mm² of cells and a die of 1.9 x 1.3 mm. The
synthesized RTL is 1.6 times that, mainly because the FMA and the multiplier (0.26 mm²) and the sample
buffers (0.15 mm²) came out larger than planned. The outline is fixed at RTL freeze, and a later change of
cell area moves the utilization by about one point for every 25,000 um².

Regions
-------

The floorplan is sized region by region. The table gives the units of each region with their cell area
after scan insertion (buffers and ties aside) and the density that the first placement reached there, as
``scripts/check_floorplan.py`` measures it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - region
     - units
     - cells (mm²)
     - density
   * - lower channel, between ``u_acc0`` and ``u_acc1`` and east to the notch edge
     - ``u_bank_a``, ``u_front``
     - 0.065
     - 49.6%
   * - upper channel, between ``u_acc2`` and ``u_acc3``
     - ``u_bank_b``, ``u_bg``, ``u_cfg``, ``u_link``, ``u_bridge``
     - 0.320
     - 44.9%
   * - east of the SRAM column, around the fence
     - ``u_fit/u_samples``, ``u_fit/u_seq``, ``u_fit/u_wind``, ``u_result``
     - 0.345
     - 49.6%
   * - fit cluster (fence ``fit_cluster``)
     - ``u_fit/u_regfile``, ``u_fit/u_fma``, ``u_fit/u_mul``, ``u_fit/u_operand``
     - 0.459
     - 52.0%

Outside the fence the global placer spreads the units freely, so the boundaries between the other regions
are a guide. The densest 100 um square of the first placement holds 68% of its rows.

The fit cluster is a fence whose size follows from its cell area (0.493 mm² with scan flops and tie cells)
at 52% density. It fills the band between ``u_tbl`` and ``u_res`` from the east edge westward, 1519 um wide
and 623 um tall. A 20 um strip stays free along the pin edges of ``u_res`` and ``u_tbl`` for their read
registers. The placer takes a fence for its bounding box, so the fence is one rectangle that holds neither an
SRAM nor a halo. An L-shaped fence that reached down beside ``u_tbl`` packed the FMA to 99% in places, because
the placer spread cells over ``u_tbl`` that legalization then had to crowd back. The area west of ``u_tbl``
above the notch takes the sequencer, the sample buffers and wind mapping instead, next to the inner corner of
the L. The fence's bounding box is 29.7% of the core (at most 40% is allowed), and its density at the first
placement is 52.0% (at most 55%).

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

The two channels share the height left by the four SRAMs equally, so each is about 360 um tall. The SRAMs
stand flush with the core edge, and the rows stop 20 um short of every SRAM edge. Those halos are the keep-outs
that the check measures.

Pins
----

Each edge takes its pins in a fixed order, spread evenly over a span that stays clear of the SRAMs, on the
tracks of the layer that crosses the edge. ``flow/floorplan.tcl`` writes the order and the positions to
``build/flow/pin_order.txt``, which is handed over for the notch edge and the top edge.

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
straps are the block's supply pins. Over each SRAM a macro grid of horizontal Metal5 stripes (2.0 um, every
6 um alternating VDD and VSS) crosses the SRAM's vertical Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and
reaches up to the straps. ``VDDARRAY!`` joins VDD. Metal1 and Metal5 both run horizontally, so Metal5 straps
over the logic would only double the rails and take tracks from the register file, and we keep Metal5 for the
macro grids. The strap pitch is a first value. It will be set from the sign-off IR run, whose limit is a 3%
static drop on each rail. The straps avoid the notch, because the core follows the L.

Clocking
--------

``clk`` enters on the top edge near the die's center line and reaches about 9,400 flops, 96 clock gates in
the register file and the six SRAM clock pins. ``cmd_clk`` enters on the left edge beside the command link and
reaches about 150 flops, all in the upper channel. The clocks are asynchronous, and every path between them
goes through ``cmd_bridge`` with a bound of one core period. The tree will be built with clusters of at most
eight sinks, since the kit limits every net to a fanout of eight. The SRAM clock pins join the register tree,
so that the read data registers beside each SRAM see the same latency as the rest. After the tree the SDC is
read again with ``clock_tree_built`` set, so that the port budgets count from the mean clock arrival.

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
