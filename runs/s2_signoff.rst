s2: whole sign-off run on r2
============================

``signoff run signoff/popa_fdp.toml -j 10 --record`` on the routed layout of run r2 (commit fe37d38, with the
pending list of d905cf7) took 89 minutes, most of it in the DRC deck. Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  grid         7 of 7 items passed, 174 s
    OPEN  antenna      0 of 1 items passed, 187 s
    PASS  crossings    6 of 6 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 290 s
    OPEN  electrical   0 of 19 items passed, 290 s
    PASS  corners      12 of 12 items passed, 300 s
    OPEN  slack        30 of 39 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  macros       11 of 11 items passed, 346 s
    OPEN  clocks       12 of 16 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 511 s
    PASS  constrained  19 of 19 items passed, 511 s
    PASS  sdc          21 of 21 items passed, 511 s
    PASS  gatesim      22 of 22 items passed, 633 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  routing      6 of 6 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1064 s
    PASS  rtl          7 of 7 items passed, 1380 s
    PASS  lvs          11 of 11 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 5300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN popa_fdp (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items, as the run gives them (cut at the pending row's reason)::

    fail nets: 14 nets break an antenna rule: rs_amp[11] on Metal4 at u_result/_1626_/A1 (ratio 218.21, at most 200.00), rs_center[30] on Metal3 at u_fit/u_fma/_2072_/A (ratio 225.12, at most 200.00), u_bank_b/_0018_ on Metal4 at u_bank_b/odd_addr[6]$_DFF_P_/D (ratio 285.48, at most 200.00) and 
    fail slew/func/slow_1p08V_125C: 259 pins over; worst u_fit/u_regfile/fanout16387/A 6.17 ns (at most 2.507), u_bank_b/u_sram_even/u_sram/A_DIN[11] 3.799 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 114 pins over; worst u_fit/u_regfile/fanout16388/X 1230 fF (at most 600), u_fit/u_seq/read_select[154]$_SDFF_PN0_/Q 824.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_cmd_clk/X 16 (at most 8), clkbuf_1_1_0_cmd_clk/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 91 pins over; worst u_fit/u_regfile/fanout16387/A 4.755 ns (at most 2.507), u_bank_b/u_sram_even/u_sram/A_DIN[11] 2.259 ns (at most 0.476)
    fail setup/func/slow_1p08V_125C: -2.318 ns (at least 0), u_fit/u_seq/read_select[154]$_SDFF_PN0_/Q to u_fit/u_operand/fma_a[22]$_DFF_P_/D; 539 of 19612 endpoints miss, by 235.3 ns in all
    fail hold/func/slow_1p08V_125C: -0.56219 ns (at least 0), det_data[29] to u_front/hold_data[29]$_DFFE_PP_/D; 84 of 19596 endpoints miss, by 9.129 ns in all
    fail hold/func/fast_1p32V_m40C: -0.44356 ns (at least 0), det_data[29] to u_front/hold_data[29]$_DFFE_PP_/D; 381 of 19596 endpoints miss, by 48.76 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.76669 ns (at most 0.5), u_front/hold_data[29]$_DFFE_PP_/CLK at 4.14, mean 3.374; 2 of 156 port registers over
    fail slew/func/typ_1p20V_25C: 618.7 ps (at most 150), u_fit/u_regfile/entry[954]$_DFF_P_/CLK; 23 of 9621 pins over

The figures went to ``runs/signoff.csv``. ``drc`` notes that the SRAMs are the kit's black boxes and that density
was not checked. ``power`` takes its activity from the workload run without cell delays (glitch power left out),
from 104,433 to 683,261 ns, at the typical corner. ``ir`` feeds each rail over its 23 TopMetal1 pin shapes and
reads 0.12% of drop on VDD and 0.16% on VSS.
