=======================================================================
Slice ECO 2 to 5: kit update on the frozen slice of run 30, RVT delay cells
=======================================================================

ECO 1 (``runs/slice_eco1.rst``) replaced each banned ``HB4xp67`` by three
LVT ``BUFx2`` with the frozen cells locked, and its global route overflowed
(11,776). ECO 2 to 5 are ``make slice-kit-eco`` on six threads in
``build/wcb_slice_eco``, on the frozen database of slice run 30
(``build/wcb_slice/final.odb``) and the kit update's copies
(``build/kit_update``). Each changed one thing from the one before, and
each was judged by ``signoff run signoff/wcb_slice_eco.toml``.

1 Replacement and legalization (ECO 2)
======================================

Each LVT ``HB4xp67`` (2,210) became two ``BUFx2_ASAP7_75t_R``, the first in
the old cell's place and name, the second inserted beside it; the nine
SLVT ones became two LVT ``BUFx2``. RVT is not bounded by the requirements
(only SLVT is), so the RVT ``BUFx2``, at 14 to 17 ps at FF into 1.44 to
2.88 fF, serves as the hold delay cell, and hold repair may use it and no
other RVT cell. Every standard cell was free to move in legalization.

.. code-block:: text

   eco: 2219 banned hold buffers replaced by chains of 2
   [INFO RSZ-0046] Found 537 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 641 hold buffers.
   average displacement        0.3 u
   max displacement           15.4 u
   delta HPWL                    4 %
   eco: 2973 frozen cells moved by legalization, at most 15.390 um

Before hold repair the worst hold slack was -11.3 ps. The global route of
all nets ended without overflow (ECO 1: 11,776), and the detailed route
reached 0 violations in its fourteenth round:

.. code-block:: text

   M2              354851        135839           38.28%             0 /  0 /  0
   M3              464978        175638           37.77%             0 /  0 /  0
   Total          1537384        487355           31.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 350535 um
   violations by round: 20544 6192 5710 1571 726 434 228 106 86 16 6 4 4 0

Sign-off failed on two counts. The second buffer and its net took the same
name (``hold2098_kit4459``), so the netlist could not be read back (rtl,
equivalence, structure, power, IR, gate simulation and frozen stopped on
it, and 1,968 nets had no parasitics), and six clock-gate SE pins were over
the 300 ps slew limit on the new routes (worst ``_38738_/SE`` 337.5 ps at
SS). Sign-off's worst setup slack was +12.8 ps and its worst hold slack
+6.1 ps.

2 Names and slew margin (ECO 3)
===============================

The inserted nets are named ``<cell>_kit_net``, and slew was repaired
before routing with the 15% margin of the slice's repair on global routes.
Sign-off then passed every check but two: ``record`` (no row yet for the
ECO level) and ``electrical``, with three SE pins still over the limit
(worst ``_38738_/SE`` 314.6 ps at SS): the net is one ``BUFx24`` driving 13
clock-gate SE pins, and its new route is longer than the frozen one, so no
margin before routing reaches it. Sign-off's worst setup slack was +7.0 ps
and its worst hold slack +0.7 ps. The frozen check gave 2,906 cells added, 0 removed, 2,306 resized,
2,983 moved and 28,438 nets rerouted, with pins, pin order, outline and
logic unchanged.

3 Repair on the ECO's own routes (ECO 4 and 5)
==============================================

``flow/eco/slice_fix.tcl`` follows the ECO's route: the routed ECO is
extracted with the updated rules, slew (5% margin), setup (10 ps) and hold
(10 ps) are repaired with only the new and resized cells moving, and the
whole slice is routed again on the guides, as the slice's own fix stage
does. Before it, the ECO's routes read -8.6 ps of setup at SS and +0.7 ps of
hold.

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0046] Found 108 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 112 hold buffers.
   fix: 120 cells added or resized, 239 nets changed

The whole route ended with 0 violations, and the final database read +9.5 ps
of setup at SS and +8.4 ps of hold in the flow's own timing, but the SE net
of ``_38738_`` still read 323.7 ps: the resizer's ``repair_design`` had not
seen its wire (EST-0027: with SPEF read it falls back to wire load models).
ECO 5 buffers each net whose load pins are over the slew limit on the
extracted routes, in front of those loads and the loads within 20 um of
them, at their centre, before the resizer's repair:

.. code-block:: text

   fix: net4146 buffered in front of 4 of its loads (3 over the slew limit)
   fix: no slew violator left before legalization
   fix: 121 cells added or resized, 241 nets changed
   fix: 0 violations after detailed routing, listed in build/wcb_slice_eco/fix_drc.rpt

4 Results
=========

``signoff run signoff/wcb_slice_eco.toml`` on ECO 5 passed 29 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the ECO
level yet. The run with ``--record`` that followed wrote the row and gave:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A plain run at commit 96a74cb, with the row committed, compared the
figures with it:

.. code-block:: text

   SIGNOFF PASS wcb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures, with the frozen database of run 30 timed with the updated
rules (``make kit-timing-slice``, runs/slice_run30.rst) beside them:

=====================================  ==============  ==============
Figure                                 Frozen          ECO 5
=====================================  ==============  ==============
Banned instances (``HB4xp67``)         2,219           0
Cells added / removed                  --              3,021 / 0
Cells resized / moved                  --              2,279 / 2,983
Nets rerouted                          --              28,555
Setup at SS (ps)                       +10.5 (flow)    +6.9
Hold (ps)                              +7.1 (flow)     +7.3 (FF)
Worst slew                             --              within 300 ps
Cell area (um2)                        5,288.5         5,441.9
Utilization (own check)                51.98%          53.04%
SLVT share (own check)                 1.5%            1.6%
IR drop, VSS / VDD                     --              0.33% / 0.22%
Power at TT, workload (mW)             --              36.87
=====================================  ==============  ==============

The setup and hold of the frozen column are the flow's timing of run 30's
final database on the updated extraction rules; the ECO column is
sign-off's. The worst setup path is the output budget of
``out_data[260]``; the worst internal setup path has +16.5 ps. The own
checks on the ECO database (``make slice-eco-checks``) gave: no banned
instance (the same check finds 2,219 in the frozen database), SLVT share
1.6%, scan shift through the four chains of 1,848 flops with 0 mismatches,
and four-state pass. The utilization check fails its band of 52 +/- 1%
at 53.04%: the ECO adds 153 um2 of cells inside the frozen outline, which
it may not move.

5 Not done
==========

The top's ECO on these views, and the slice's timing views for the top
from the ECO database, were not run: the top is not routed.
