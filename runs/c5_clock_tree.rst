c5: clock tree on the registered sequencer
==========================================

``flow/cts.tcl`` builds the ``clk`` tree from a ``sg13g2_buf_16`` root at the top-edge pin, with clusters of at
most eight sinks within 60 um and a buffer at least every 100 um, so that the kit's fanout limit of 8 holds on
every clock net. The six SRAM clock pins are taken off before the build and each is put on the nearest register
leaf that drives only flops and has room under the fanout limit. ``cmd_clk`` gets its own small tree. The SDC is
then read again with ``clock_tree_built`` set, and setup and hold are repaired with the slow and fast corners
loaded.

The first attempt failed in its last legalization::

    [ERROR DPL-0036] Detailed placement failed.

Eight of the 1,451 hold buffers, most of them on the inputs of ``u_res``, found no site within 600 um, because the
strip between ``u_res`` and the fit-cluster fence was full. Before the failure setup read -0.003 ns and hold
+0.049 ns. The last legalization now searches 1600 x 700 um, and the rerun read::

    u_fit/u_fma     4 endpoints   worst -0.119   fma_b[30] -> stage1_sum[31]
    u_fit/u_mul     8 endpoints   worst -0.064   mul_a[16] -> stage1_sum[35]
    u_cfg           9 endpoints   worst -0.016   u_bridge/acc_addr[5] -> cfg[348]
    u_result        1 endpoint    worst -0.001
    hold +0.045 ns at the slow and fast corners (estimated wires)

The tree is 15 to 16 levels deep to 6,736 register sinks and 96 clock gates, with about 2.8 ns of insertion at
the slow corner. The legalization moved some hold buffers up to 898 um, and ``report_clock_skew`` reads 1.5 ns at
the gate pins. Both need a look before routing is judged. The hold buffers on the ``u_res`` inputs come from the
SRAM's 1.0 ns hold time at the slow corner against a data path straight from registers.

Global routing started with adjustments of 0.67 on Metal2 and 0.52 on Metal3 and was still running its overflow
iterations when the session ended, so no overflow, antenna or DRC figure exists yet.
