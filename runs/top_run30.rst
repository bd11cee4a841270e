=========================================================
Top run 30: copies of IN1 and the route view of the slice
=========================================================

Run 30 is the top flow in ``build/wcb_top`` on four threads, from synthesis
to global routing, on the views of slice run 30 (157.896 by 96.12 um,
SIGNOFF PASS). It is the first run with IN1 in three copies (commit a32b88c)
and with full global routes on the route view of the slice (commit 76cc0c6),
and the outline follows the new slice: 673.92 by 336.96 um with the 336.96
by 168.48 um notch.

1 Placement
===========

The global placer's routability rounds diverged in every trial with the
copies of IN1. After it reverted to its best snapshot and raised the cell
inflation, the wirelength rose tenfold within 100 iterations:

.. code-block:: text

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
        1180 |   0.3395 |  1.647522e+06 |   +7.31% |  6.88e-06 |
        1230 |   0.7072 |  7.518947e+06 |  +26.62% |  2.61e-05 |
        1300 |   0.7063 |  1.432476e+07 |   +4.14% |  1.47e-04 |

The table lists the trials. Each was stopped once the wirelength had
diverged, except the last, which is the run's placement.

=============================================  ============================  =====================
Trial                                          Routability target            Result
=============================================  ============================  =====================
Copies free, slice abstract                    1.2, timing-driven            diverged at 1.34
Copies free, route view                        1.2, timing-driven            diverged at 1.32
Copies fixed beside their slices, route view   1.2, timing-driven            diverged at 1.96
Copies fixed, route view                       off, timing-driven            overflow held at 0.13
Copies fixed, route view                       1.2, not timing-driven        diverged at 2.07
Copies free, route view                        1.4, timing-driven            diverged at 1.38
Copies free, route view                        off, timing-driven            converged
=============================================  ============================  =====================

Fixed at their places during global placement, each copy flop and its
inverter overfilled their density bin, so the copies are moved after it and
legalized with the rest. Global routing judges congestion instead of the
placer's loop.

.. code-block:: text

   IN1 copies beside their slices: 625 flops of copy A, 627 of copy B, 625 of copy C
   IN1 feed: 623 crossing buffers in the channel between slices 1 and 2, 0 drivers moved from the right half to the hub's end

Setup with ideal clocks was -63.2 ps after repair, on 621 release outputs
(``rel_data`` and ``rel_mask``), whose path runs from the read pointer
through a fanout of 616 along the upper edge within the 501 ps that the
release budget leaves.

2 Grid
======

The flow's own grid analysis at TT, with 233 mW assumed, read a drop of
2.67% on VDD and 4.73% on VSS (estimates):

.. code-block:: text

   VSS place26555 M1 337.878 100.980 0.033086
   VDD u_inbound.u_skid_gate.u_icg M1 336.636 181.710 0.681332

Both worst points lie against the notch's vertical edge. The VSS point is at
the left end of the lower channel. The M8 straps of the right half below the
hub begin at x = 339 to 344 um, so the VSS M5 strap in the strip beside the
notch (x = 337.3 um) meets a VSS M8 strap only in the hub, about 70 um
above. The VDD point is at the right end of the hub, 5 to 7 um along the
rails from the nearest VDD M5 strap (x = 331.9 um), since the next one
stands over slice 4. The channels' own straps were not changed in this run.

3 Clock tree and global route
=============================

The route view gave M6 the same resources as M7, and the overflow fell from
2,181 in run 29 to 164:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1886121        536756           28.46%             1 /  0 / 20
   M4             1796808        523715           29.15%             2 /  0 / 29
   M6             4615128        836766           18.13%             4 /  0 / 47
   M7             4638752        845662           18.23%             0 /  2 / 39
   Total         16928029       3471178           20.51%             7 /  4 / 164

Of the 164, 104 lie in the gather channel, on the outputs of copy B and the
column gathers, and 59 over the slices. The table gives the flow's figures
at SS, with hold at FF, before and after.

=====================================  ============  ============
Figure                                 Run 29        Run 30
=====================================  ============  ============
Placed cells                           37,731        39,681
Setup after placement (ps)             +26.8         -63.2
Setup after the tree's repair (ps)     -16.3         -44.2
Cells after the tree                   41,444        44,032
M6 resources, global route             2.52 M        4.62 M
Overflow, global route                 2,181         164
Setup on the global routes (ps)        -150.5        -81.0
Hold at FF on the global routes (ps)   -72.8         -62.9
Core skew across the hierarchy (ps)    78.3 / 99.9   73.6 / 75.9
=====================================  ============  ============

The skew is the flow's figure at SS and FF after the balance on the routes.
The figures of run 30 on the routes are after the balance.

4 Not done
==========

The detailed route was started on the global routes and had not ended when
this record was written. Its first round ended with 95,275 violations, after
about 50 minutes on four threads, so the top's routing is still far from
clean even with 164 overflowed tracks in the global route. No repair on the routes ran, since
``repair_on_routes`` stays 0. The IR drop near the notch, the release
outputs and the gather channel's overflow are the next items. No sign-off
run of the top was made on this run.
