p5: placement on the registered sequencer
=========================================

Run p5 is the first placement of commit 3e20f3d, whose fit sequencer registers its issue decision a cycle
ahead. The netlist has 54,861 cells and 9,621 flops. At 408 rows the first placement gave 51.1%, so the die was
derived again at 411 rows: 2330.40 x 1553.58 um, with a notch of 932.16 x 619.92 um. The first placement then
read 50.1% utilization, a fit-cluster density of 52.0% and a cluster bounding box of 24.9% of the core.

After ``repair_design``, two passes of ``repair_timing`` and detailed placement the slow corner read::

    u_fit/u_fma   1 endpoint   worst -0.013   u_fit/u_operand/fma_b[30] -> u_fit/u_fma/stage1_sum[25]

The sequencer no longer shows among the violating units (it held 96 of 102 violating endpoints in p4). The one
remaining path is the first FMA stage: of its 6.85 ns, 2.3 ns is the buffer tree that spreads each operand bit of
``fma_b`` to the Booth selectors of all partial-product rows, and 3.5 ns is the compression tree. The clock
tree, with its skew and the repair after it, decides whether this path needs more than sizing. Hold before the
tree reads -0.585 ns with ideal clocks, which the repair after the tree addresses.

Standard-cell area after placement is 1.064 mm² (51,577 logic cells) plus 8,371 repair buffers.
