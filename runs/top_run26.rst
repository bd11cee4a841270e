===========================================================
Top run 26: crossing into the right half, rows and straps
===========================================================

Run 26 is a trial of the top flow through global routing in
``build/wcb_top26``, through ``make`` at commit 97b6382 on four threads,
with the views of slice run 23r's final database (``make slice-views`` with
that build). It was stopped at global routing, since its overflow was not
zero, and no detailed route was started.

1 What run 25 showed
====================

Run 25's global-route overflow (1,383) and most of its router violations
lay where the hub meets the right half. Grouped in 20 um bins, its
congestion report read:

==============================  ==========  ==========
Bin (x, y in um), direction     Run 25      Run 26
==============================  ==========  ==========
320, 180 horizontal             258         293
320, 200 horizontal             260         243
320, 140 vertical               158         77
300, 140 vertical               173         53
All bins                        1,130       979
==============================  ==========  ==========

On run 25's global route, 1,302 nets had pins on both sides of the band
x 318 to 324 um: 690 repair buffers and 196 wire buffers on the inbound
broadcast, 162 broadcast register outputs, 144 outputs of the gather of
slices 0 and 1, and slice outputs. Within the hub's height (y 160 to
207 um) the horizontal tracks across x = 330 um are M6 over slice 4 (590)
and the gather channel's M2, M4 and M6 (624), about 1,200 in all. The
other horizontal routes lie over slice 2 on M6 (1,434 tracks), which a net
reaches only through the 10 um channel between slices 1 and 2 or over
slice 1 on M7, outside the bounding box of most of these nets. The
crossing is therefore full by construction, and the vertical overflow
beside the notch came from wires down the 2.8 um strip between the notch
and slices 4 and 6.

The gather channel's rows were 5.8 of its 9.72 um with the 2 um halo, and
the cells there stood at 47 to 72% of that row area (20 um bins).

2 Changes
=========

========================================  ===============  ===============
Item                                      Run 25           Run 26
========================================  ===============  ===============
Halo around a slice                       2 um             0.54 um (a row)
Rows narrower than 5 um                   kept             dropped
Routability target of global placement    default          1.2
M5 straps in the top's cell areas         0.12 um wide     0.312 um wide
``scan_en`` of the core domain            repair alone     its own tree
========================================  ===============  ===============

With the one-row halo the global placer's routability loop ran 15 rounds,
down to a weighted congestion of 1.11, reverted to its best snapshot, and
the placement then diverged (HPWL from 1.2e6 to 1.5e7 um) in two tries, one
with M5 straps 2.7 um apart and one with the wider straps. The loop now
stops at 1.2, which it reached in its sixth round. Straps 2.7 um apart, a
quarter of the channel's drop each, put four times the via stacks on M6
and M7 and were dropped for wider straps before the second try.

The ``scan_en`` tree (292 buffers in three levels) was first tried on run
25's placement, where the latest SE pin was reached at 756.7 ps at SS on
the placement estimate, +341.9 ps against the 1,176 ps bound.

3 Results
=========

The table gives each stage at SS, hold at FF once the tree is built.

==========  ===========  ==========  ==========  ==========  ==========
Stage       Parasitics   WNS (ps)    TNS (ps)    Hold (ps)   Cells
==========  ===========  ==========  ==========  ==========  ==========
place       GR estimate  -12.9       -22         +8.5        36,078
scan        placement    -79.2       -131        -14.0       36,607
cts         GR estimate  -26.8       -104        -35.8       39,968
grt         GR           -200.7      -14,624     -129.2      39,968
==========  ===========  ==========  ==========  ==========  ==========

The global route ended its ten rip-up rounds at 985 overflow, against 1,383
in run 25:

.. code-block:: text

   Layer   Resource  Demand   Usage   Overflow
   M2      1655601   509193   30.76%  128
   M3      2000067   441421   22.07%  77
   M4      1575422   509855   32.36%  145
   M5      1481206   201448   13.60%  32
   M6      2507469   410610   16.38%  562
   M7      4167449   768736   18.45%  41
   Total   13387214  2841263  21.22%  985

The vertical overflow beside the notch fell from 331 to 130, and the
horizontal crossing at x 320 to 340 um stayed (536 against 518).

The core clock got worse on the routes. The top's flops arrived from 706.9
to 823.9 ps at SS after the tree's repair (skew 117.0 ps, estimate), and
from 732.5 to 930.5 ps on the global routes, where the slices' flops
arrived at 821.9 to 841.9 ps. The balance on the routes pads early groups
only, so the skew across the hierarchy stayed at 198.0 ps at SS (164.6 ps
at FF), against 65.7 ps in run 25. A probe that routed the clock stage's
database again (the same ten rounds) found the latest flops to be the
pending counters in the hub (``u_pending``: counts, nonzero flags and merge
reports), at 928.9 to 931.7 ps at SS, so a whole group of taps in the hub
arrives late on the routes, not a single register.

Repair on the routes, enabled in this run, stopped the stage:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 79 EST-0104

It is off again, and the stage wrote no database.

4 Not run or not checked
========================

No detailed route, extraction, GDS or ``signoff`` run was made of run 26.
The wider straps' effect on IR drop was not measured, since the project's
own grid analysis uses the default activity, which put only 1.8 mV on the
channel where ``signoff`` read 39.1 mV on the workload. The gather channel's
density with the new rows was not measured.

5 Next steps
============

The crossing needs fewer nets or another path. The gather of slices 0 and
1 could send its line up the channel between slices 1 and 2 to the
release strip, which has 1,300 free horizontal tracks, rather than along
the hub. The hub's clock taps for the pending counters arrive about 90 ps
after the rest on the routes, which the balance cannot answer by slowing
every other group, so their trunk must be routed or driven faster. Repair on
the routes needs the EST-0104 stop understood.
