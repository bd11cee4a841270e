==================================================================
Top run 28: broadcast buffers in the gather channel, slew limit
==================================================================

Run 28 is a trial of the top flow through global routing in
``build/wcb_top28`` on four threads, with slice run 26's views, at commit
c26f9e6. It took two changes to run 27 at once, and was stopped at global
routing and not kept.

1 Changes
=========

- The 629 broadcast buffers stand in the gather channel, spread from 5 to
  80 um past the hub's end, rather than at the hub's end, so that the
  branches to slices 6 and 7 start from the channel.
- The placement stage sets a 300 ps transition limit before its repair, so
  that nets into the slices, whose timing model sets no limit, are
  buffered. A first start with the limit in the constraints diverged in
  global placement (HPWL up tenfold, overflow 0.77 after 2,840 rounds) and
  was stopped; the limit was then moved out of the constraints.

2 Results
=========

The table compares run 28 with run 27, at SS, hold at FF once the tree is
built.

=========================================  ==========  ==========
Figure                                     Run 27      Run 28
=========================================  ==========  ==========
Cells after placement                      34,405      37,295
Setup after scan (ps)                      -77.5       -76.5
Setup after the tree's repair (ps)         -121.9      -14.7
Hold after the tree's repair (ps)          -12.9       -48.9
Cells after the tree's repair              38,387      41,099
Global-route overflow                      3,463       4,733
Global-route overflow on M6                1,905       3,314
Setup on the global routes (ps)            -354.3      -253.7
Hold on the global routes (ps)             -24.7       -151.3
Core skew across the hierarchy, SS (ps)    57.5        223.8
=========================================  ==========  ==========

The transition limit added about 2,900 repair buffers at placement and
took the far-column broadcast paths from -121.9 to -14.7 ps after the tree.
The overflow left the strip beside the notch and moved to M6 across the
channel between slice columns 2 and 3 (757 and 487 in the 20 um bins at x
460 um, y 180 and 200 um) and back to the crossing at x 320 um (590 and
537), where the nets from the hub to the spread buffers and the buffers'
own trees to the far column all run horizontally through the gather
channel and over slices 2 and 4. Counted on the scan database, 1,286 nets
again crossed x = 318 to 324 um, 532 of them driven by wire buffers on the
long nets from the hub to the channel.

3 Not run or not checked
========================

No detailed route, extraction or ``signoff`` run was made of run 28. The
two changes were not tried apart, so the share of each in the overflow is
not known. The top has still not been placed on slice run 27's views.
