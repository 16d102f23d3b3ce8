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

State at this record
--------------------

At 02:00 on 2026-12-27 the flow was routing its sixth ECO pass (25 cells new or moved and 153 nets to route
again, as r17's). The record goes on when the run reaches its final database and ``signoff`` has timed it.
