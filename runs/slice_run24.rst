===========================================================
Slice runs 23r and 24: rebuild, padding trial and reroute
===========================================================

The slice was built again from a clean checkout on a new machine, with the
slice flow of commit 28a137b on eight threads (run 23r). It is the flow of
run 23e, and the rebuild gave the same figures at every stage: 24,681 placed cells,
28,366 after repair, 232 router violations after 16 iterations, -6.6 ps of
setup after 98 swaps to SLVT and +3.5 ps of hold. Its GDS and views serve
top run 25.

1 Where the router stalls
=========================

The violations lie within x 70 to 100 um and y 70 to 90 um. Bins of 10 by
10 um there hold 47 to 68% of cell area and 1,966 to 2,331 pins, where the
bins just below hold as much (up to 66% and 2,549 pins) and route clean.
The cells differ. AND-OR gates of five inputs or more make up far more of
the stalled area (x 70 to 100, y 70 to 90 um) than of the clean area below
it (x 60 to 100, y 40 to 70 um):

=============  ===========  ===========
Cell           Stalled (%)  Clean (%)
=============  ===========  ===========
AO221x1        8.5          1.1
OA222x2        4.9          1.0
AO32x1         4.5          0.1
AO222x2        3.1          0.2
AOI22x1        1.6          0.0
OA21x2         11.4         3.3
=============  ===========  ===========

The router's 232 violations were 98 end-of-line keep-outs, 58 shorts, 29
metal spacings, 23 end-of-line spacings, 11 cut spacings, 12 rechecks and
one cut short.

2 Padding trial (run 24)
========================

Run 24 gave the 1,392 instances of those AND-OR gates (90 masters) a free
site on each side in every detailed placement, in a build of its own. The
global placement was unchanged, since the padding binds only the detailed
placer. The table compares the first router iterations.

=================================  ==========  ==========
Figure                             Run 23r     Run 24
=================================  ==========  ==========
Placed cells                       24,681      24,685
Setup on global routes, SS (ps)    +20.1       +21.7
Hold on global routes, FF (ps)     +4.3        +10.0
Cells before detailed routing      28,366      28,553
Router violations, iteration 0     22,717      22,352
Router violations, iteration 1     9,074       9,103
Router violations, iteration 2     8,581       9,091
=================================  ==========  ==========

Run 24 was stopped after its third iteration, to give its threads to the
top's detailed route, since it was converging no faster than run 23r. Its
last iterations, where the stall shows, were not reached, so the trial
neither confirms nor rules out the padding.

3 Reroute of the violating nets
===============================

A reroute stage was tried on run 23r's routed database: the 150 nets named
in the router's report were ripped up and the router started again from
their guides. In a new session the router did not keep the other nets. It
assigned tracks to every wire of the slice again (145,584 vertical and
114,040 horizontal), which is a whole route of about 1.5 hours, so the trial
was stopped and the stage was not added.

4 Sign-off
==========

The whole ``signoff`` run of run 23r (four jobs, 37 minutes) gave run 23e's
verdict again:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed
   OPEN  routing      4 of 21 items passed
   SIGNOFF OPEN wcb_slice (not signed off): 26 passed; open: routing, lvs

LVS found the same 35 shorts, all among the router's violations. The
project's own figures of the final database gave 0.5% SLVT cells (140 of
28,366) and 57.05% utilization against 52%, as in run 23e.
