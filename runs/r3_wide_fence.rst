r3: a wider fit fence, shared ties and a split clock-gate tree
==============================================================

Run r3 builds the frozen RTL with the closure changes of commit 06cd908 from the floorplan on. Its
placement and tree stages read the cell Liberty of the platform (3bd052f) and unscaled wire capacitance,
and its global-route stage the scaled one of 439399f. It was stopped at global route.

Changes against r2
------------------

- The fit fence was sized for 45% density instead of 52%, which moved its west edge from x = 1073 um to
  880 um. Its box grew from 24.9% to 28.7% of the core.
- The 4,951 tie cells of the fence's flops, one a flop, became 1,277 shared ties of at most eight pins.
  Global placement ran again from those positions, routability driven.
- Each of the 96 clock gates was cloned once for every group of eight of its flops (384 gates), clock
  wires went to Metal3 to Metal5, and the tree builder put a buffer every 200 um instead of 100 um.

First placement read 48.9% utilization and 41.8% density in the fence (50.1% and 52.0% in r2). The tree
stage read ``report_clock_skew`` 1.20 ns on ``clk`` (1.55 ns in c6), from a register of the FMA at 2.38 ns
to a register-file clock gate at 1.43 ns, and setup and hold met on estimated wires after 464 hold buffers.

Global route
------------

Global routing took 35 minutes and ended with 1,597 overflow markers, 94 of them at the SRAM column's east
end, against 174 in r2::

    Metal2   62.34%   overflow 393        (r2: 60.13%,   2)
    Metal3   67.39%   overflow 215        (r2: 60.71%,  46)
    Metal4   40.75%   overflow 559        (r2: 35.79%,  10)
    Metal5   41.29%   overflow 504        (r2: 34.19%, 121)
    Total wirelength 8,541,180 um          (r2: 7,587,108 um)

Setup read -13.2 ns on the global routes. The markers spread over the middle band from the west edge to
x = 1500 um, most of them west of the fence (x = 0 to 1000 um, y = 750 to 1000 um) and at the column's east
end, where the channels' nets pass around the SRAMs. The wider fence had pushed the logic outside it from
47% to 54% density, and its west edge stood 60 um from the column's end. Signal half-perimeter wire length
rose 4% over c6 (3.96 against 3.80 m), the clock nets' fell 9%.

Fix
---

The fence goes back to 52% (x = 1073 um) in run r5. The shared ties and the second, routability-driven
placement stay, so the fence's own density falls by the ties' area. Run r4 had started from r3's placement
with scaled estimates and was stopped after its tree stage.
