r19: the committed flow rebuilt on another host
===============================================

Run r19 is ``make gds`` at commit 054494c (flow inputs those of release 1.0) from an empty ``build/`` on eight
threads, started 2026-12-26 at 20:41 on a host of another processor family (AMD EPYC) than the one that made
r17n and r18. Its purpose: a ``make signoff`` of that commit from a clean checkout on other hosts ends with one failed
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
