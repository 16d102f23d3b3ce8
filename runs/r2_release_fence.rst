p6, c6, g6, r2: the frozen RTL with the fence released at placement
=====================================================================

These runs build commit fe37d38 from synthesis: the level ring of ``bg_stage`` as a packed array (46c27c8),
the fit fence released at placement and the 0.75 ns transition limit (fe37d38). The netlist has 54,946
cells (51,748 logic cells without buffers and ties) and the die is unchanged.

p6: placement
-------------

The first attempt kept the fence through repair, as runs p1 to p5 did. After ``repair_design`` its first
legalization read::

    average displacement       52.0 u
    delta HPWL                  123 %

and the first setup pass ended at -5.01 ns with 2,219 violating endpoints, against -0.81 ns in p5. The
fence had the same box and the same 27,587 members as in p5. A probe on the same database
after ``repair_design`` stopped after 15 minutes inside the legalization with the fence, and legalized in
3 s with 0.6 um of average displacement once the fence was gone. The fence has served its purpose once the
first placement has been measured (utilization 50.1%, cluster density 52.0%, box 24.9% of the core, as in
p5), so ``flow/place.tcl`` now releases it before repair. Placement then read::

    u_fit/u_mul   1 endpoint   worst -0.026
    u_fit/u_fma   2 endpoints  worst -0.007
    hold -0.608 (ideal clocks)

with 9,542 repair buffers from the 0.75 ns transition limit (8,398 with the kit's 2.5 ns).

c6: clock tree
--------------

The tree stage read -0.028 ns of setup (one endpoint) and +0.043 ns of hold at both corners on estimated
wires. Hold repair inserted 159 buffers, against 1,451 in c5, because the hold buffers of the ``u_res``
inputs now find sites beside the SRAM. ``report_clock_skew`` gave 1.55 ns of setup skew on ``clk``, from a
register of the multiplier (2.83 ns) to a clock gate of the register file (1.53 ns). The six SRAM clocks hang
on register leaves between 34 and 368 um from the leaf driver.

g6: global route
----------------

Global routing with 30 congestion iterations took 26 minutes and ended with 174 overflow markers (total
overflow 179, of which 121 on Metal5 and 46 on Metal3), all in the register file between x = 1000 and
1500 um. The stage stopped on its limit of 100 markers. Run r1 had taken 68 markers of the same kind to zero
routing violations, so the limit was raised to 200 and the antenna and filler steps of the stage were run on
the database that the stopped stage wrote. Timing on global routes read -0.967 ns of setup and -1.230 ns of
hold (TNS -104.8 and -173.2 ns).

r2: detailed route and final
----------------------------

Antenna repair on the global routes inserted one diode, and 102,991 filler cells went in. Detailed routing
took 57 minutes on 8 threads::

    iteration   0       1      2     3    4    5    6    7
    violations  15,714  7,635  7,195  587  19   11   11   0

The flow's extraction of ``final.odb`` reads a setup WNS of -1.777 ns (TNS -124.3 ns) and a hold WNS of
-1.003 ns (TNS -138.0 ns) at the slow corner. No repair has run since the tree, and the global route alone
had cost 0.94 ns of setup and 1.27 ns of hold against the tree stage's estimate. ``report_clock_skew`` gives
2.29 ns of setup skew on ``clk``, between a multiplier register (3.81 ns) and a register-file clock gate
(1.77 ns). The worst setup paths by unit::

    u_bank_b          14 endpoints   -1.777   sum_first -> px_data[47]
    u_fit/u_operand   40 endpoints   -1.624   u_seq/read_select[154] -> fma_a[22]
    u_fit/u_regfile   89 endpoints   -1.600   u_fma/out_valid -> g_entry[3].u_gate GATE
    u_fit/u_mul       72 endpoints   -0.834   mul_a[16] -> stage1_sum[15]
