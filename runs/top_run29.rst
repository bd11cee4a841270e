===================================================================
Top run 29: broadcast buffers in the channel between slices 1 and 2
===================================================================

Run 29 is a trial of the top flow through global routing in
``build/wcb_top29`` on four threads, with the views of slice run 27's final
database (the signed-off slice), so it is the first top run placed on those
views. It was stopped at global routing. Run 29a, beside it on four more
threads, added one change and was not kept.

1 Cause and change
==================

Run 28's global-route congestion report gave a horizontal capacity of 4 in
most 0.57 um cells over the slices, where M6 is the only horizontal layer,
against about 8 tracks of M6 in that height; in the channels the cells had
31 to 34 (M2, M4 and M6). The router's M6 resource is 2.52 million against
4.17 million on M7, and removing the supply wires changed it by under 2%,
so the loss is over the slices; its cause in the router was not traced.
With M6 at about half, the 51 um of the hub's height cannot carry the
broadcast across x = 316 um. The 623 crossing buffers now stand in the
channel between slices 1 and 2 (four columns over its height), so each bit
crosses over slice 2 at its own height and goes down on M7 to slices 2 to 7.

Run 29a also blocked M3, M5 and M7 in the strip beside the notch from y = 5
to 140 um (below the pins of the notch's vertical edge), where run 27's
branches to slices 6 and 7 had overflowed.

2 Results
=========

At SS; hold at FF once the tree is built. Figures from the stage logs.

=========================================  ==========  ==========  ==========
Figure                                     Run 28      Run 29      Run 29a
=========================================  ==========  ==========  ==========
Setup after placement's repair (ps)        +25.0       +26.8       --
Cells after placement                      37,295      37,731      37,771
Setup after scan (ps)                      -76.5       +10.7       --
Cells after scan                           37,788      38,220      38,253
Setup after the tree's repair (ps)         -14.7       -16.3       +6.0
Hold after the tree's repair (ps)          -48.9       -55.1       -44.3
Global-route overflow                      4,733       2,181       2,959
Global-route overflow on M6                3,314       1,568       1,985
Setup on the global routes (ps)            -253.7      -150.5      -366.0
Hold on the global routes (ps)             -151.3      -72.8       -64.6
Core skew across the hierarchy, SS (ps)    223.8       78.3        399.8
Core skew across the hierarchy, FF (ps)    --          99.9        240.0
=========================================  ==========  ==========  ==========

Run 29 more than halved run 28's overflow and gave the best setup on the
global routes of runs 26 to 29, with the skew across the hierarchy within
100 ps at both corners on the routes. Its overflow is still above run 26's
985, mostly M6 (1,568). The strip blockage of run 29a made every figure
worse and was dropped.

3 Not run or not checked
========================

The congestion map of run 29 was not yet read by region, so where its
1,568 M6 overflows lie is not known. No detailed route, extraction or
``signoff`` run was made of run 29.
