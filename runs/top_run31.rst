=====================================================
Top run 31: feed of the channels' edge rails, spread
=====================================================

Run 31 is the top flow in ``build/wcb_top`` on eight threads, from the
grid to global routing, on the synthesis and floorplan of run 30 and the
views of slice run 30, then the detailed route of ``flow/top/route.tcl`` in
a session of its own on the same command and environment as the flow's
route stage. It carries two changes, each from a measurement on run 30.

1 Grid: channel rails
=====================

The lower channel (rows from y = 100.98 to 109.62 um between slices 6 and 7
and slices 4 and 5) had its VSS M5 straps from y = 101.50 um upwards, above
its lowest VSS rail at y = 100.98 um, because the slices' grid had a
0.54 um halo on top of the rows' own halo. That rail was fed only from the
channel's ends, and the flow's worst VSS drop on run 30 lay on it, at the
channel's left end. The slices' grid now has no halo, and the straps reach
every rail (VSS strap at x = 348.1 um: y = 100.96 to 109.64 um). The flow's
own analysis at TT, with 233 mW assumed (estimates), on a placement made
by run 30's placement flow with the new grid:

=======  =============================  ==============================
Rail     Run 30                         Run 31 grid
=======  =============================  ==============================
VDD      2.67%, skid-gate ICG at        2.67%, the same point
         (336.6, 181.7)
VSS      4.73%, lower channel's lowest  1.84%, at the slices' centres
         rail (337.9, 101.0)            (the slice's lumped current)
=======  =============================  ==============================

The VDD point is unchanged: it lies on one row at the hub's right end, at
the clock gates of IN0 (``u_skid_gate``, ``u_head_gate``), which before the
clock tree drive their gated flops directly, so that the analysis lays the
whole gated net's switching on them. The same analysis on run 31's
clock-tree database (a session of its own, at TT) reads:

.. code-block:: text

   power: top 19.9 mW over 44056 cells, slice estimate 35.9 mW (10.9 logic)
   VDD  Percentage drop  : 2.54 %   worst at gen_slice[3].u_slice (586.0, 264.1)
   VSS  Percentage drop  : 2.32 %   worst at gen_slice[4].u_slice (418.2, 158.2)

After the tree the clock gates' point is gone, and both worst points lie at
the centre of a slice, where the analysis lays each slice's estimated
current on one point of the slice's cell; sign-off's own IR check of the
top has not been run on it.

2 Placement: spread after repair
================================

On run 30's global-route database the gather channel was 91 to 100% full
over x = 390 to 480 um in 10 um bins, with 1,876 long-wire repair buffers
in it. A detailed route of run 30's global routes on eight threads, in a
session of its own, stopped after its second round, whose report listed
38,830 markers (the router lists at most 10,000 of a kind): 60% in the
gather channel and 34% in the hub, most of them along its upper edge.

The placer's incremental mode was tried first, after repair. With every
cell placed it returned at once (GPL-0156). With the 6,658 cells that port
buffering and repair had added unplaced, it set its own target density to
0.14 in place of the stage's 0.60, unlocked the hand-placed cells after its
first phase and reached 3.46 M um of wire length from 1.59 M within 310
iterations; it was stopped.

Run 31 legalizes the repaired placement with a site of padding on each
side of every cell (``PLACE_PADDING``, default 1), which spreads clusters
into the free rows next to them. Trial 31b used two sites, in
``build/wcb_top_b``. Densities are of the placement databases:

=======================================  ========  ========  ========
Figure                                   Run 30    Run 31    Trial 31b
=======================================  ========  ========  ========
Padding (sites a side)                   0         1         2
Densest 10 um bin                        1.00      0.91      0.84
Bins over 0.90                           7         2         0
Bins over 0.75                           19        17        9
Setup after placement (ps)               -63.2     -56.4
=======================================  ========  ========  ========

3 Clock tree, global and detailed route
=======================================

The flow's figures at SS, hold at FF, after the balance on the routes:

=====================================  ==========  ==========  ==========
Figure                                 Run 30      Run 31      Trial 31b
=====================================  ==========  ==========  ==========
Setup after the tree's repair (ps)     -44.2       -95.1       -99.9
Hold after the tree's repair (ps)      -37.7       -54.4       -26.7
Overflow, global route                 164         214         194
Setup on the global routes (ps)        -81.0       -65.0       -86.6
Hold at FF on the global routes (ps)   -62.9       -41.5       -34.5
Core skew across the hierarchy (ps)    73.6/75.9   95.8/84.3   90.1/75.6
Router violations, first round         95,275      96,722      --
Router violations, second round        71,982      74,051      --
=====================================  ==========  ==========  ==========

Run 31's detailed route, on eight threads, was stopped in its third round
at 73,928 violations, the level at which run 30's third round had ended
(73,121). The spread did not change the router's count, so density in the
rows is not what stops it. The padding is left at 0 in the flow, and
``PLACE_PADDING`` repeats the trials.

4 The global router's capacity
==============================

The top's global route gives the router every track (no layer adjustment),
where the slice's keeps 15% of each layer back and its detailed route
converges. Run 31's tree database was routed globally again, in a session
of its own on three threads, with the slice's 15% on M2 to M7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1566944        541280           34.54%             4 /  0 / 824
   M3             1852279        516541           27.89%             1 /  3 / 416
   M4             1489055        557964           37.47%             4 /  0 / 942
   M5             1406382        323398           23.00%             1 /  4 / 1902
   M6             3578883        832523           23.26%             6 /  1 / 1725
   M7             3594909        896110           24.93%             1 /  4 / 4158
   Total         13488452       3667816           27.19%            17 / 12 / 9967

By the congestion report, the overflow lies within y = 190 to 230 um (by
10 um rows: 844, 3,322, 3,836, 1,768 and 140 from y = 190 up) and, in x,
mostly from 380 to 510 um (20 um columns from 400 to 500: 1,101, 2,478,
1,893, 826, 2,342 and 721): the left half of the gather channel and the
edges of slices 2 and 4 above and below it, where copy B's outputs, the
column gathers' inputs and the wires into the column channel meet. The
global route of the flow reports 214 there only because it counts every
track, and the detailed router then cannot place what the guides hold.
This area needs fewer wires: the wiring budget (Specification, section 7.5)
holds at the four cuts but not where the wires turn down to the bus edges.

The tree database was then routed in detail on those guides, in the same
session on eight threads, for two rounds, with no repair or balance on the
routes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56040.
   [INFO DRT-0199]   Number of violations = 32609.

against 96,722 and 74,051 on the flow's guides. Of the 29,595 markers that
the second round's report listed (at most 10,000 of a kind), 69% lay in
the gather channel and 20% in the hub. The flow's global route stage now
keeps 15% of each layer back (``flow/top/grt.tcl``); the whole flow with it,
repair and balance on those routes included, has not been run.

5 Not done
==========

No repair on the routes, no routed database, no sign-off run and no own
check of the top. The plan's change that section 4 calls for, fewer wires
in the gather channel's left half, was not made.
