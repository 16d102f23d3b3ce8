r15: the ECO passes with per-interface port groups and the fifth pass, sign-off run s8
=====================================================================================

This record follows ``runs/r12_eco_passes.rst``. Slack is at the slow corner in ``func`` mode, on the flow's
own extraction unless a line names a ``signoff`` run.

Run r15
-------

Run r15 took r12's routed ECO result (the stage outputs of ``build/flow_r12`` up to ``eco.odb``, stamped as
built) through the second to fourth ECO passes in a checkout of 41359af (the pass scripts of 8b48958: port
registers grouped per interface), then through the fifth pass of 6102a65 (``flow/eco_finish.tcl``) in a
checkout of that commit, the earlier passes' stamps renewed for the move of their shared procedures into
``flow/eco_common.tcl`` (no change of behaviour). Eight threads throughout. Its final layout is therefore
what the committed flow of 6102a65 makes from r12's routed ECO result; the first ECO pass of that flow wrote
r12's placed database byte for byte (``runs/r12_eco_passes.rst``), the stages before it were not rerun.

========================  ==============  ==============  ======================================================
after                     setup (flow)    hold (flow)     pass
========================  ==============  ==============  ======================================================
first pass (r12)          -0.713 ns       -0.296 ns       (r12's result)
second pass               -0.219 ns       -0.005 ns       9 clock drivers split, 87 port registers moved, 3 slow
                                                          clock drivers split; 408 cells new or moved, 920 nets
third pass                -0.130 ns       +0.024 ns       1 clock driver split, 2 slow drivers split; 120 cells,
                                                          404 nets
fourth pass               -0.147 ns       +0.030 ns       data paths only; 29 cells, 170 nets
fifth pass                -0.121 ns       +0.051 ns       19 port buffers, 6 SRAM-pin buffers, 13 nets over a
                                                          limit routed again, 28 hold buffers; 78 cells, 292 nets
========================  ==============  ==============  ======================================================

Every pass routed to 0 router violations with no antenna net left. With the groups per interface the third
pass ended at -0.130 ns and +0.024 ns where r12y (the same pass with the mixed group) ended at -0.428 ns and
-0.675 ns. ``make port-clocks`` on r15's final layout (flow extraction, slow corner): detector registers 4.144
to 4.323 ns, result registers 4.068 to 4.392 ns, command registers 1.924 to 1.976 ns, against a ``clk`` mean
of 4.196 ns; all ``clk`` registers 3.413 to 5.126 ns; SRAMs 3.576 to 4.558 ns, register file 4.434 to
4.908 ns, execution units 3.742 to 4.334 ns.

The fifth pass on r12z (trial r12z5)
------------------------------------

A first version of the fifth pass (port buffers, violating nets routed again, repair with 0.05 ns margins;
no SRAM-pin buffers) was tried on r12z's ``eco4.odb`` with its extraction (``build/flow_r12z5``, six
threads). Its first version buffered every output that a register drives (59 ports, where ``signoff`` counts
19) and was stopped; the committed rule buffers a port whose net meets a cell that is neither a buffer, a
delay cell nor a register, and found the 19 ports of s7. On r12z the pass read -0.505 ns and -0.194 ns
before (the hold figure equal to s7's) and -0.106 ns and +0.050 ns after its route, by the flow's
extraction. The nets over a limit, routed again beside few other changes, came back as before:

=============================================  ==========  ====================  ===================
net                                            half-perim  routed after the pass extracted (slow)
=============================================  ==========  ====================  ===================
``u_bank_b/net23105`` (to ``A_DIN[25]``)        805 um      4,842 um              4.64 ns slew at the pin
``u_fit/read_select[259]``                      532 um      5,029 um              960 fF
``u_fit/u_regfile/entry[975]``                  255 um      3,480 um              806 fF
``px_data_b[43]``                               325 um      3,625 um              783 fF
=============================================  ==========  ====================  ===================

Routes of five to fourteen times the half-perimeter, most of it on Metal4 and Metal5: the global router takes
them round the register file's and the accumulation column's crowded tiles (r12's global route had 198
overflow markers there). No repair sees these detours, since its wire estimate follows the Steiner tree; the
remaining electrical misses of s8 are these nets. This version's result was not signed off.

Signoff s8 on r15
-----------------

s8 ran every group but DRC in a checkout of 6102a65 with r15's views copied into ``views/``; DRC ran in a
run of its own beside it and passed (5,466 s; SRAMs black boxes, density not checked). It ends **SIGNOFF PARTIAL** (see ``runs/runs.csv``, row r15, for the figures):

- slack: setup -0.121 ns at 22 endpoints (0.978 ns in all), ``u_fit/u_operand/fma_b[26]`` to
  ``u_fit/u_fma/stage1_sum[14]``, the multiplier's first stage; every hold item passes at all three corners
  in both modes.
- clocks: port skew passes at every corner; clock slew 573 ps at 9 register clock pins at the typical corner
  (``u_fit/u_regfile/entry[416]``), limit 150 ps.
- electrical: 23 slew and 3 capacitance misses at the slow corner (5 and 3 typical, 1 and 2 fast), worst
  ``u_fit/u_regfile/_9322_/A1`` 4.598 ns against 2.507 ns on ``read_select[259]`` (959 fF against 600 fF),
  ``u_bg/wire23554/A`` 3.56 ns on ``px_data_b[43]``; the SRAM-pin misses are gone (``A_DIN[25]`` had been the
  worst slew miss since r2), and ``port_buffers`` passes.

The setup misses are paths that the fifth pass repaired to +0.028 ns with its 0.05 ns margin, on estimated
wires for the nets it touched; the resized cells' nets were routed again and came back longer.

A rebuild of the early stages in r15's folder
---------------------------------------------

After r15's views were built, ``make handoff`` was called in the checkout of 6102a65 with ``build/flow``
linked to r15's folder. The folder's stamps named ``build/flow_r15``, so make reran floorplan to the tree
stage into it and was stopped in global routing. The final database, GDS, SPEF and views (written before)
were not touched, and s8 reads only those and the synthesis netlist, which was not rebuilt. Files hard-linked
with r12's folder and rewritten in place (``stitch.def``, ``first_placement.json``, ``pin_order.txt``) were
made from the same inputs; ``make check-floorplan-final``'s script on them passes with the cluster figures of
the record. The views were copied into ``views/`` by hand, after ``scripts/check_views.py`` passed on them.

Report excerpts
---------------

From s8's log (open items' reasons cut, lines shortened)::

    OPEN  electrical   7 of 19 items passed, 338 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst u_fit/u_regfile/_9322_/A1 4.598 ns
                 (at most 2.507), u_bg/wire23554/A 3.56 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_fit/u_seq/read_select[259]$_DFF_P_/Q
                 959.3 fF (at most 600), u_bank_b/px_data[43]$_DFF_P_/Q 775.9 fF (at most 600)
    OPEN  slack        38 of 39 items passed, 353 s
            fail setup/func/slow_1p08V_125C: -0.1213 ns (at least 0), u_fit/u_operand/fma_b[26]$_DFF_P_/Q to
                 u_fit/u_fma/stage1_sum[14]$_DFF_P_/D; 22 of 20863 endpoints miss, by 0.9775 ns in all
    OPEN  clocks       14 of 16 items passed, 625 s
            fail slew/func/typ_1p20V_25C: 572.86 ps (at most 150), u_fit/u_regfile/entry[416]$_DFF_P_/CLK;
                 9 of 10101 pins over
    PASS  power        4 of 4 items passed, 828 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  lvs          11 of 11 items passed, 1425 s
    OPEN  record       10 of 17 items passed, 0 s
    SIGNOFF PARTIAL popa_fdp (not signed off): 26 passed; open: slack, clocks, electrical, record;
        not applicable: frozen, levels, faults; not run: drc
    PASS  drc          3 of 3 items passed, 5466 s      (DRC run beside s8)

From s8's clocks items: port_skew/func/slow_1p08V_125C/clk 0.18642 ns (at most 0.5), 0 of 156 port
registers over; typical 0.10417 ns, fast 0.058383 ns.

Where the long nets run
-----------------------

Read from r15's final database (``odb::dbWireDecoder`` over the net's wire): the routed wire of
``u_fit/read_select[259]``, whose three pins lie within x = 982 to 1239 um and y = 883 to 1158 um, has points
from x = 244 to 2003 um and y = 711 to 1541 um, on Metal2 to Metal5: it crosses nearly the whole die. These are
maze routes round crowded tiles, kept by the detailed router. They stand already in r12's ``route.odb``, the
route stage's full detailed route before any ECO pass (same decoder, furthest points):

=============================  =====================  ==========================  ==========================
net                            pins up to             r12 ``route.odb`` wire to   r15 final wire to
=============================  =====================  ==========================  ==========================
``u_fit/read_select[259]``     x 1239, y 1060 (r12)   x 1242, y 1060              x 2003, y 1541
``u_bank_b/net23105``          x 715, y 1015          x 1873, y 1475              (not read)
``px_data_b[43]``              x 821, y 951           x 1755, y 1471              (not read)
``u_fit/u_regfile/entry[975]`` x 1549, y 1314         x 1554, y 1314              (not read)
=============================  =====================  ==========================  ==========================

So the route stage's global routes make the worst of them (bank B's nets run up to 1,150 um beyond their
pins), and an ECO route of the same net can make it worse (``read_select[259]``). The fix belongs to global
routing of the whole block (the 198 overflow markers of r12's global route sit in the register file and the
accumulation column), with a new run from the route stage; it was not made in this session.
