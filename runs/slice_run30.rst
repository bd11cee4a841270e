======================================================
Slice run 30: outline at 52% and the kit update margin
======================================================

Run 30 is the whole slice flow in ``build/wcb_slice``, from synthesis to
GDS on eight threads (95 minutes), at commit de0aee4 with the RTL and
constraints of run 27. Run 27 had signed off at 57.50% utilization in a
core of 13,268 um2. Its measured areas, 5,288.5 um2 of cells and taps and
2,340.8 um2 of macros, set the new core at 52%: 156.168 by 93.96 um (174
rows), 157.896 by 96.12 um outside, with the data macros 19.494 um apart
and the mask macros against the upper edge at y = 66.96 um. The repair
margins were raised for the kit update: 30 ps of setup on the global
routes, 25 ps on the extracted routes and 30 ps in the final trim.

1 Results
=========

The table gives the flow's own figures at SS, with hold at FF in the final
stage.

=====================================  ============  ============
Figure                                 Run 27        Run 30
=====================================  ============  ============
Core (um2)                             13,268        14,674
Setup after the tree's repair (ps)     +0.9          -5.1
Setup on global routes, repaired (ps)  --            +3.3
Router violations, route stage         3             0
Hold buffers in the fix stage          45            136
Router violations, fix stage           0             0
Setup, final, after the trim (ps)      +5.7          +31.8
Hold at FF, final (ps)                 +9.2          +8.7
Cells                                  29,195        28,993
SLVT cells                             287           427
Utilization (own check)                57.50%        51.98%
=====================================  ============  ============

The route stage's router went from 17,591 violations to none in 14 rounds,
and the fix stage's full route from 18,004 to none in 11. The trim moved 22
cells to SLVT:

.. code-block:: text

   trim round 1: 10 failing endpoints, 22 cells to SLVT, setup 31.8 ps, hold 8.7 ps

2 Sign-off
==========

The whole ``signoff`` run of the final database (eight jobs, with
``--record``) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  routing      6 of 6 items passed, 289 s
   figures: ... die_area_um2=15177 core_area_um2=14674 cell_area_um2=5285.9 ... setup_slack_ns=0.032752 hold_slack_ns=0.008512
   SIGNOFF PASS wcb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die area of 15,177 um2 meets the outline goal of at most 15,200 um2.
The project's own checks passed on the same database: utilization 51.98%,
SLVT share 1.5%, scan shift through the four chains and the four-state run
after reset.

3 Kit update margin
===================

``make kit-timing-slice`` timed the final database twice, with the kit's
extraction rules and with the updated copy that ``scripts/kit_update.py``
writes (wire capacitance 10% higher on M1 to M3 and 6% on M4 to M7):

.. code-block:: text

   figure             original      updated       change
   setup_wns_ps           31.8         10.5        -21.3
   hold_wns_ps             8.7          7.1         -1.6

The update costs 21.3 ps of setup at SS, against the 30 ps estimated in the
specification (section 12.2), so the 25 ps margin that closure keeps covers
it. The replacement of banned cells is not in this figure. The final
database holds 2,219 ``HB4xp67`` hold buffers, which the update bans
(``make check-banned-slice``), and no other banned cell.

4 Not checked
=============

The setup figure after the tree's repair and on global routes stayed below
the 30 ps margin (92 endpoints left at the global route's repair), and the
margin was reached only by the trim on the extracted routes. The timing
loss above was measured with the updated wire capacitance alone, before any
ECO.
