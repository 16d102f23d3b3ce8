p1: first placement of the full design
======================================

The first synthesis mapped the gates with an ABC script built on ``map -B 0.9``, which ignores the ``-D`` target
and maps the wide read multiplexers of the register file and the sample buffers into two-input gates. It gave
79,911 cells (buffers and ties aside) and 1.27 mm² of placed cells, so the die came out at 2432.64 x 1621.62 um.
After ``repair_design`` and detailed placement the slow corner read::

    wns max -10.104
    tns max -10019.132

.. list-table:: Worst path by unit (p1)
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - path
   * - ``u_fit/u_mul``
     - -10.10
     - ``u_operand/mul_op`` to ``stage1_sum``
   * - ``u_fit/u_fma``
     - -8.12
     - ``u_operand/fma_b`` to ``stage1_sum``
   * - ``u_fit/u_seq``
     - -6.87
     - context ``head`` to the other context's ``head``
   * - ``u_cfg``
     - -5.48
     - ``u_bridge/acc_addr`` to ``cfg``

The same RTL met 7.5 ns unplaced, by 1.1 ns, when mapped with ``&nf -D 5000`` followed by ``buffer -p``,
``upsize`` and ``dnsize``, so the cause was the mapping and not the RTL. Between 40% and 65% of each worst path
was buffer chains that ``repair_design`` had built for the fanout limit of 8 on nets that the mapping had left
with fanouts above 100.

The fix was the delay-driven script in ``flow/abc.script``. It gave 53,522 cells and 0.93 mm² of cells, and the
die was derived again (run p2). ``repair_timing`` was not run in p1.
