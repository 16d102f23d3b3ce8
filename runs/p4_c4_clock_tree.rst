p4 and c4: placement and clock tree before the sequencer change
================================================================

Runs p4 and c4 used the fit sequencer of commit 2d00c84, before its issue decision was registered. The flow
barred ``sg13g2_buf_1`` from repair, removed pure delay chains after each setup pass, and kept clock buffers out
of the fit-cluster group. A trial of the tree with clock buffers joined to the group made legalization move
every cell by 51 um on average (HPWL +121%), and without the join the cells moved 3 um (HPWL +5%).

After placement (p4) and after the clock tree with setup and hold repair at the slow and fast corners (c4)::

    p4  wns -0.671  tns -36.1   96 of 102 violating endpoints in u_fit/u_seq
    c4  wns -0.805  tns -87.7   hold +0.027 at both corners (estimated wires)

.. list-table:: Worst path by unit after the tree (c4)
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ns)
     - path
   * - ``u_fit/u_seq``
     - 283
     - -0.805
     - context ``head`` to ``read_select``
   * - ``u_fit/u_wind``
     - 1
     - -0.163
     - context ``head`` to ``words_ready``
   * - ``u_result``
     - 5
     - -0.120
     - ``res_ready`` to the skid buffer
   * - ``u_fit/u_fma``
     - 4
     - -0.038
     - ``fma_b`` to ``stage1_sum``
   * - ``u_cfg``
     - 18
     - -0.034
     - ``u_bridge/acc_addr`` to ``cfg``

Every unit but the sequencer came within 0.17 ns. The sequencer paths are the ones that commit 3e20f3d
shortens (5.95 to 4.34 ns unplaced), so the flow was restarted from synthesis on that commit. The new netlist
has 54,861 cells and 9,621 flops, and the first placement at 408 rows gave 51.1%, so the die was derived again
at 411 rows (1553.58 um tall) for 50%.
