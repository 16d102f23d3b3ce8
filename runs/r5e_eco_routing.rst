ECO stage on r5: routing after a large ECO
==========================================

The ECO stage ran on r5's routed database three more times, as r5e2 (commit bef536c), r5e3 (3c1afd6) and
r5e4 (6dd2495), each on eight threads. Its repair was the same in all three, and new steps ran ahead of it:

- ``flow/port_leaves.tcl`` moved 136 port registers onto 17 new buffers below the tree nets that bring them
  nearest the mean arrival. On the extracted wires the detector registers went from 2.833 to 3.914 ns (37
  beyond 0.5 ns of the mean 3.122 ns) to 2.945 to 3.321 ns (none beyond), the result registers from 3.302
  to 3.521 ns to 3.047 to 3.515 ns. The changed clock nets are timed without wires until extraction.
- From r5e3 on, nine clock drivers whose registers saw more than 0.15 ns of slew at the slow corner were
  split per pair of registers, seven of them ``buf_16`` leaves below split register-file gates.

``repair_design`` with ``scan_mode`` free resized 627 cells and inserted 156 buffers (85 in the first ECO,
without the ``scan_mode`` tree). Setup repair ended at -0.933 ns with 76 endpoints, the worst at
``u_bank_b/px_data[46]``, a path that commit b652529 has since taken out of the RTL. Hold repair
inserted 1,488 to 1,516 buffers to +0.030 ns, most of them on scan shift paths (``SCD`` pins).

Routing
-------

r5e2 routed in place, as the stage did then. The incremental global route took about
30 minutes and the router's first pass ended at 120,447 violations after 61 minutes::

    first pass    10%      50%      70%      80%      100%
    violations      0   23,214   49,114   84,398   120,447

where the full route of r5 had ended its first pass at 17,340 after 20 minutes. Its second pass started at
128,342, and the run was stopped. With 2,505 new or moved cells among the routed wires, the router did
not behave like an ECO. The stage now drops every signal wire when more than 200 cells are new or moved
and routes from the global routes, and it saves the placed database (``eco_placed.odb``) before routing.

r5e3's incremental global route had not ended after 46 minutes, in maze routing. ``global_route``
resets its settings on every call, and the incremental calls had neither ``-allow_congestion`` nor a round
count, so they spent 50 rounds on the overflow that r5's first global route had left. The run was stopped,
and the incremental calls now keep ``-allow_congestion`` with ten rounds (commit 6dd2495). r5e4
started from route.odb with that flow.

In r5e4 the incremental global route took about 20 minutes, and the router's passes went as a full
route does::

    pass           0        1        2        3        4
    r5e4      23,697   13,189   11,477    2,878    1,189
    r5 (full) 17,340    9,478    8,236    1,698      463

r5e4 was still routing at the commit that recorded this.
