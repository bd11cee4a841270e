=====================================================
Top run 27: broadcast buffers at the hub's right end
=====================================================

Run 27 is a trial of the top flow through global routing in
``build/wcb_top27`` on four threads, with the views of slice run 26's final
database (``make slice-views`` with that build). It tested one buffer per
inbound broadcast bit at the hub's right end (commit 005ddf0). It was
stopped at global routing and not kept.

1 Cause and change
==================

Run 26 left 536 of its 985 global-route overflows where the hub meets the
right half. Counted on its clock tree database, 1,277 nets had pins on both
sides of x = 318 to 324 um, about 1,100 of them on the 623-bit broadcast:

=============================================  ======
Driver of a net across x = 318 to 324 um       Nets
=============================================  ======
Repair buffers (BUFx2 to BUFx6f)               775
Wire buffers (BUFx12f to BUFx24)               170
Inverters after the IN1 flops                  141
Gather of slices 0 and 1                       132
Other                                          59
=============================================  ======

The global placer had pulled the inverters that drive the broadcast toward
their six right-hand slices, so their nets came back to slices 0 and 1, and
repair gave the right-hand slices separate branches. After global
placement the broadcast's buffers are now removed, and each bit gets one
buffer at the hub's right end that takes every slice pin of the right half.
Timing repair runs without buffer removal from then on. The buffers could
not be dont_touch, because ``repair_design`` then stopped on the net before
them:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'broadcast_crossing_64/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_inbound.in1\[78\]$_DFF_P_.Q

Three starts of the placement stage failed before the fourth ran through:
the first two counted the broadcast after the placer's timing-driven rounds
had already buffered it (165 and 173 nets found instead of 623), the third
stopped on the error above, and one buffer over a slice then needed the
long legalization reach in the first detailed placement as well.

2 Results
=========

The table compares run 27 with run 26, at SS, hold at FF once the tree is
built.

=========================================  ==========  ==========
Figure                                     Run 26      Run 27
=========================================  ==========  ==========
Nets across x = 318 to 324 um (scan)       1,277       681
Cells after scan stitching                 36,607      35,043
Setup after scan (ps)                      -79.2       -77.5
Setup after the tree's repair (ps)         -26.8       -121.9
Cells after the tree's repair              39,968      38,387
Global-route overflow                      985         3,463
Setup on the global routes (ps)            -200.7      -354.3
Hold on the global routes (ps)             -129.2      -24.7
Core skew across the hierarchy, SS (ps)    198.0       57.5
Core skew across the hierarchy, FF (ps)    164.6       65.8
=========================================  ==========  ==========

The crossing itself cleared, but the overflow moved to the 2.8 um strip
between the notch and slices 4 and 6 and to the bins just right of it:

==============================  ==========  ==========
Bin (x, y in um), direction     Run 26      Run 27
==============================  ==========  ==========
300, 140 vertical               59          864
320, 160 horizontal             55          689
320, 180 horizontal             310         566
320, 200 horizontal             256         142
==============================  ==========  ==========

From buffers at the hub's end, repair built the branches to slices 6 and 7
down that strip, which is the shortest way to their bus edges, and the
global router found no room to move them over slice 4 on M7. The skew
across the hierarchy on the routes fell to 57.5 ps at SS, since the hub's
clock taps no longer detour around the congestion.

The worst setup paths after the tree were single broadcast bits to the far
column (``wr_data[308]`` of slices 3, 5 and 7 at -121.9 ps). A crossing
buffer drove six slice pins with 95 fF, and the slew at slice 7 was 1.23
ns: the top's constraints set no transition limit, and the slice's timing
model gives its pins none, so repair saw no violation there.

3 Changes that followed
=======================

- The broadcast buffers are spread along the gather channel, 5 to 80 um
  past the hub's end, so that the branches to slices 6 and 7 start from the
  channel and go down over slices 4 and 5 on M7 (run 28).
- The top's constraints set a 300 ps transition limit in both modes, as the
  slice's do, so that repair buffers nets into the slices (run 28).

4 Not run or not checked
========================

No detailed route, extraction or ``signoff`` run was made of run 27.
