r7a to r7c: tie cells and placement passes
==========================================

Runs r5 and r6 overflowed global routing in the register file 543 and 492 times, against 174 in r2, and
two changes since r2 were candidates: tie cells shared by up to eight nearby reset pins in the fit fence,
and a second, routability-driven global placement after the sharing. Three runs took r5's floorplan
(commit 03fd236 for synthesis to the power grid) through placement, the tree and global route with the
later stages of commit bef536c, which have the clock on Metal2 to Metal5 and the split clock gates, each
run changing one of the two.

========  ===========  ===============  ===========  ========  ==============  ===============
run       tie cells    placement        utilization  markers   setup at GR     hold at GR
========  ===========  ===============  ===========  ========  ==============  ===============
r6        shared       two passes       48.9%        492       -4.412          -2.566
r7a       one a flop   two passes       50.1%        285       -8.257          -2.287
r7b       shared       one pass         48.9%        488       -4.794          -1.094
r7c       one a flop   one pass         50.1%        222       -3.944          -1.308
========  ===========  ===============  ===========  ========  ==============  ===============

Setup and hold are on the global routes' parasitics, before the repair that follows them in the stage.
Overflow by layer in r7c (total 224)::

    Metal2   60.90%   overflow  14
    Metal3   61.48%   overflow  45
    Metal4   36.94%   overflow  38
    Metal5   35.31%   overflow 127
    Total wirelength 7,769,426 um

Sharing the ties doubled the overflow with either placement, so the saving in cell area did not pay for
the routed tie nets in the register file. The routability-driven pass did not lower the count, and in
r7a it cost 4 ns of setup on the global routes. The tree stage of r7c met hold with 41 buffers, where
r7a and r7b needed 677 and 617.

The flow now keeps a tie cell a flop and one placement pass (commit bef536c). r7c still overflows more
than r2 (174), which had no split clock gates. r7a and r7b were stopped once their global routes were
read, and r7c was left to run its repair on the global routes.
