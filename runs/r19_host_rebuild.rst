r19: the committed flow rebuilt on another host
===============================================

Run r19 is ``make gds`` at commit 054494c (flow inputs those of release 1.0) from an empty ``build/`` on eight
threads, started 2026-12-26 at 20:41 on a host of another processor family (AMD EPYC) than the one that made r17n
and r18. Its purpose: a ``make signoff`` of that commit from a clean checkout on other hosts ends with one failed
item, setup at the slow corner: -0.011281 ns from ``u_fit/u_seq/g_context[0].u_context/checks[1]`` to
``following[5]``, where r18 reads +0.013 ns on the same path.

Where the rebuild leaves r18
----------------------------

Each database against r18's MD5 (``runs/r18_release.rst``), and the flow's own extraction at the start of the
next pass (slow corner, ``func``; setup WNS / hold worst) against r17's table of passes:

============  ==========================  ==========================  ==================================
database      written                     MD5 against r18             flow extraction after it
============  ==========================  ==========================  ==================================
route.odb     22:43                       equal (b3208121...)         -0.924 / -0.756 ns
eco.odb       23:51                       equal (431a06b2...)         -0.713 / -0.296 ns
eco2.odb      00:21                       differs (3a94987e...)       -0.202 / -0.003 ns, as r17's
eco3.odb      00:51                       not compared                -0.124 / -0.041 ns, as r17's
eco4.odb      01:20                       not compared                -0.118 / +0.031 ns, as r17's
============  ==========================  ==========================  ==================================

The first placement's record ``first_placement.json`` is the same file as r18's (MD5 56a806ef...). The ECO
passes made the same number of changes as r17's (second pass 408 cells new or moved and 920 nets routed again,
third 116 and 397, fourth 34 and 194, fifth 78 and 302). From the second pass on the databases are not the
same bytes, so the flow's result depends on the host from there, while its figures, to the picosecond, did
not move through the fourth pass. What differs inside ``eco2.odb`` was not traced: r18's databases are gone
with its host, so no two databases of one pass can be compared.

The stages ran faster than r18's: synthesis 1 minute, floorplan to the tree 17, global routing 53, detailed
routing 48, the first ECO pass 63 and each later pass about 30.

Sign-off against the flow's extraction
--------------------------------------

To see whether ``signoff`` (version 1.6d on this host) times a layout as the flow does, its ``slack`` group
ran on r19's ``route.odb`` (a copy of the configuration with ``odb`` pointed at it, ``--only slack``, four
threads): setup at the slow corner -0.92393 ns, 71 of 20,861 endpoints, -6.988 ns in all; hold -0.75576 ns.
The flow's extraction of the same database reads -0.924 ns, -6.992 ns and -0.756 ns. The two agree, as they
did on r16f and r17n (+0.014 ns against +0.013 ns).

The rest of the rebuild
-----------------------

The passes after the fifth went as r17's too: the sixth changed 25 cells and 153 nets, the seventh 15 and 75,
the eighth 4 and 21, the ninth split the same two nets (``u_bank_b/net14972`` and ``u_fit/u_samples/_0495_``)
at the same places; the extraction before the ninth pass read 0.000 / +0.051 ns. ``eco9.odb`` (02:48) has
MD5 3af24b23..., not r18's 9f6706c7..., and ``final.odb`` is the same file as ``eco9.odb``. The final GDS
is 111,936,272 bytes, as r18's, and with the dates of its 265 BGNLIB and BGNSTR records set to zero it reads
23d5af95ffb6084376dee6cc16f79000, r18's figure: r19 draws r18's layout, and the databases differ only in
what the GDS does not carry.

``signoff`` 1.6d on r19's final database (a copy of the configuration with ``odb`` pointed at a copy of
``eco9.odb``, ``--only slack,clocks,electrical``, four threads) passed all three groups with r18's figures:
setup +0.012908 ns at the slow corner (``checks[1]`` to ``following[5]``), +1.6654 ns typical, +2.2603 ns
fast; hold +0.144216 / +0.087775 / +0.050865 ns. The failure of the builds elsewhere does not come from the
sign-off version, which times r18's layout here as s16 did, but from a layout that differs on their hosts.
No host here gives it, so its -0.011 ns is not reproduced; what r19 shows is that the flow's databases
depend on the host from the second pass on, and that the path they moved had 13 ps to spare.

Trial t10: a tenth ECO pass for margin
--------------------------------------

``flow/eco_skew.tcl`` clocks registers with less than 0.1 ns of setup slack at the slow corner one buf_2
later, where more than 1 ns of setup slack follows them and more than 0.15 ns of hold slack lies at their
data input, and runs hold repair only. On r19's ``eco9.odb`` (in a folder of its own, eight threads, the
script as committed but for its comments) it found 62 endpoints under 0.1 ns (``following[5]`` at +0.013 ns
the worst), all of them registers that qualify (the sequencer's with 0.250 to 0.297 ns of hold slack at the
data input, the multiply-add's first stage with 0.79 to 1.07 ns), and put 48 buffers on their leaves, with
one hold buffer from the repair; 49 cells new or moved, 98 nets routed again, 0 router violations and 0
antenna nets after 11 minutes. ``signoff`` 1.6d on the result (``--only slack,clocks,electrical,routing,antenna``,
six threads) passed all five groups::

    setup/func/slow_1p08V_125C   0.098098 ns (at least 0), u_fit/u_seq/g_context[0].u_context/head[51]$_DFFE_PN0P_/Q to u_fit/u_seq/g_context[0].u_context/later[2]$_DFFE_PN0P_/D
    setup/func/typ_1p20V_25C     1.6648 ns (at least 0), res_ready to u_result/ev_meas_done$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C    0.050865 ns (at least 0), u_bank_b/u_sram_odd/rdata[36]$_DFF_P_/Q to u_fit/u_samples/g_word[16].sample_word[29]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/clk   0.18351 ns (at most 0.5), u_result/res_data[26]$_DFFE_PN0P_/CLK at 3.08, mean 2.897; 0 of 156 port registers over
    slew/func/typ_1p20V_25C      109.15 ps (at most 150), u_fit/u_regfile/entry[775]$_DFF_P_/CLK; 0 of 10101 pins over

The pass is the flow's tenth (``make eco10``); the final stage reads its result. In r19's build folder
``make gds`` runs it again from 02:59, with the script's present comments, for the final database, GDS,
views and the whole sign-off run; nothing before it reran.

The tenth pass in r19's folder, and its sign-off
------------------------------------------------

``make gds`` in r19's folder at commit 516aa5b ran the tenth pass (``eco10 inputs changed``), the final stage and
the GDS, and nothing before them. The final database has the trial's MD5 (5027d262...). ``make views`` and
``make handoff`` then renewed the committed views (commit de4d4d4): both Liberty files change by a few
picoseconds and femtofarads in some arcs and pins; the LEF and the pin order are the same bytes.

s17, ``signoff run signoff/popa_fdp.toml --record -j 12`` at commit de4d4d4 from 03:22 on 2026-12-27, passed every
group up to LVS and was stopped with the machine's session during DRC; it gave no verdict and wrote no record.

s18 is the same command at commit 0341d79 (no flow input, view or configuration changed since de4d4d4), started
04:52 on 2026-12-27 on the same final database: **SIGNOFF PASS**, 30 groups passed; frozen, levels and faults not
applicable; ``record`` wrote 16 figures to ``runs/signoff.csv`` (commit b8484c6). The run took 63 minutes at twelve
jobs, DRC ending last (3,774 s after the start). Excerpts from its report::

    setup/func/slow_1p08V_125C    0.098098 ns (at least 0), u_fit/u_seq/g_context[0].u_context/head[51]$_DFFE_PN0P_/Q to u_fit/u_seq/g_context[0].u_context/later[2]$_DFFE_PN0P_/D
    setup/func/typ_1p20V_25C      1.6648 ns (at least 0), res_ready to u_result/ev_meas_done$_DFF_PN0_/D
    setup/func/fast_1p32V_m40C    2.2598 ns (at least 0), res_ready to u_result/ev_meas_done$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C     0.050865 ns (at least 0), u_bank_b/u_sram_odd/rdata[36]$_DFF_P_/Q to u_fit/u_samples/g_word[16].sample_word[29]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C    0.050861 ns (at least 0), u_bank_b/u_sram_odd/rdata[36]$_DFF_P_/Q to u_fit/u_samples/g_word[16].sample_word[29]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/clk   0.18351 ns (at most 0.5), u_result/res_data[26]$_DFFE_PN0P_/CLK at 3.08, mean 2.897; 0 of 156 port registers over
    slew/func/typ_1p20V_25C       109.15 ps (at most 150), u_fit/u_regfile/entry[775]$_DFF_P_/CLK; 0 of 10101 pins over
    total                         91.93 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD                      0.14642 % (at most 3), 1.76 mV at clkbuf_leaf_156_clk_regs (843.317, 653.487)
    drop/VSS                      0.08275 % (at most 3), 0.993 mV at clkbuf_8_99_0_clk_regs (750.677, 929.577)
    deck                          ran 862 KLayout rules
    top/popa_fdp                  compared 175157 instances, 80824 nets and 132 ports
    figures: cell_area_um2=1.475e+06 wire_length_um=6.0824e+06 power_mw=91.927 setup_slack_ns=0.098098 hold_slack_ns=0.050861
    SIGNOFF PASS popa_fdp: 30 passed; not applicable: frozen, levels, faults, record

Against s16 on r18, the tenth pass raised the worst slow-corner setup slack from +0.012908 to +0.098098 ns; the
worst hold slack (+0.050861 ns) and the clock slew (109.15 ps) are r18's, the ``clk`` port skew went from 0.18423
to 0.18351 ns and the ``cmd_clk`` mean arrival at the slow corner from 1.818 to 1.812 ns. Cell area grew by about
450 um² (1.47452e6 to 1.47497e6), wire by 600 um and power on the workload by 0.17 mW (91.7567 to 91.927 mW), the
clock network's share from 30.22 to 30.39 mW.

Own checks and views on the same database
-----------------------------------------

On 2026-12-27, in r19's folder: ``make xcheck`` 8 passed; ``make scan-check SCAN_DB=build/flow/final.odb`` 9
passed (seven ``clk`` chains of 1,422 and one ``cmd_clk`` chain of 147, 10,101 scan flops, none off a chain);
``make check-floorplan-final`` PASS, cluster box 27.0% of the core (22,813 cells); ``make port-clocks`` (table in
the integration notes, Clocks; command port registers 1.883 to 1.935 ns against r18's 1.888 to 1.940); ``make
check-views`` PASS. ``make views-compare COMPARE_CASES="budgets mean ideal nominal"`` gives, rounded to 10 ps,
the ranges by cause that r17n gave, and worst slacks within 1 ps of r17n's.

s19, ``signoff run signoff/popa_fdp.toml --release -j 12 --out build/signoff_rel`` at commit e0bb383 (documents and
``runs/signoff.csv`` changed since s18) from 05:58 on the same database: **SIGNOFF PASS**, 31 groups passed;
``record`` 18 of 18 against s18's figures; frozen, levels and faults not applicable. At a release of over 10,000
cells it leaves out the kit's extra DRC rules, which s18 ran and passed. Its figures are s18's::

    figures: ... cell_area_um2=1.475e+06 wire_length_um=6.0824e+06 power_mw=91.927 period_ns=7.5 setup_slack_ns=0.098098 hold_slack_ns=0.050861 ...
    SIGNOFF PASS popa_fdp: 31 passed; not applicable: frozen, levels, faults
