=========================================================
Slice run 27: clock sinks across SRAMs, SRAM edges on M5
=========================================================

Run 27 is the slice flow in ``build/wcb_slice`` on eight threads, from the
clock tree stage of run 26 (synthesis to scan were unchanged). It took
three changes to the clock tree and fix stages, one at a time, and ended
with a fix stage that left no router violation.

1 Clock sinks across an SRAM
============================

Run 26's one short was on a leaf net driven from the pin channel of the
lane 5 SRAM that also clocked one lane 6 register on the SRAM's far side.
The clock stage now moves a register clock pin whose straight line to its
leaf buffer crosses an SRAM to the nearest leaf of the same gate on its own
side, when one stands within 40 um (commit 02fef5e):

.. code-block:: text

   clock sink u_output.out_data\[390\]$_DFF_P_ moved from clknet_2_0__leaf__38739__clone_69_gclk to clknet_2_3__leaf__38739__clone_69_gclk (35.5 um away)
   clock tree: 65 register clock pins moved off leaves across an SRAM, 337 with no leaf on their side

The 337 pins left are on gates whose leaves all stand on the other side.
The route stage then ended at 3 violations (18,365, 5,374, 4,947, 848, 325,
121, 56, 28, 27, 27, 15, 15 and 3 after rounds 0 to 12). Run 26's short
was gone, but the same kind of short appeared at the lane 0 SRAM:

.. code-block:: text

   violation type: Short
     srcs: net:clknet_leaf_53_core_clk net:VDD
     bbox = (19.0450, 15.2640) - (19.1720, 15.2880) on Layer M4

2 SRAM edges on M5
==================

Both shorts are the same geometry. A clock net comes down on M5 over the
SRAM's right edge and turns onto M4 there, across the end of one of the
SRAM's M4 supply stripes, which stop 0.096 um inside its edge (x = 19.172
um for the lane 0 SRAM at 10.908 um). The moved sink only changed which
SRAM it happened at. The fix stage now blocks M5 over the last 0.5 um of
each SRAM before it routes every net again (commit 215f60c), and its route
ended with none:

.. code-block:: text

   fix: 128 hold buffers, 3 drivers upsized, 266 nets changed or in violations
   fix: M5 blocked along the right edge of 10 SRAMs
   fix: 0 violations after detailed routing, listed in build/wcb_slice/fix_drc.rpt

The router's counts were 18,520, 5,352, 5,096, 913, 358, 219, 104, 31, 19,
19, 19, 1, 1 and 0 after rounds 0 to 13.

3 Sign-off of the first fix
===========================

The whole ``signoff`` run of that database (eight jobs) passed routing, LVS
and DRC for the first time, and every other check but slack:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.01704 ns (at least 0), wr_data[196] to s0_data[196]$_DFF_P_/D; 20 of 16297 endpoints miss, by 0.07843 ns in all

The 20 endpoints are S0 input registers. The fix stage's hold repair, with
FF alone loaded, had added a 91 ps delay cell (``HB4xp67``) to each of
these input paths, and the flow's own final report had seen the worst of
them at -3.7 ps. The two figures differ by the port budgets' reference
register: ``at_mean_arrival`` picks the register whose clock arrives at the
mean when the constraints are read, and the flow read them before the
parasitics, so its choice rested on arrivals without wires (285.5 ps
against sign-off's 298.8 ps).

4 Second fix and the trim
=========================

The ECO, fix and final stages now read the parasitics before the
constraints (commit 236f478), and the fix stage repairs hold with SS loaded
beside FF and a 10 ps setup margin (commit 215f60c). Its hold repair then
added 45 delay cells instead of 128, and its route again ended with no
violation (18,392, 5,278, 5,096, 956, 318, 131, 84, 31, 26, 26, 25, 25 and 0
after rounds 0 to 12, 55 minutes). Five S0 input paths still missed at SS,
now alike in the flow's report (-7.0 ps) and at sign-off (-7.2 ps), behind
delay cells from the repair on global routes. A second session of the final
stage (``trim.tcl``, commit 4744cc3) reads the extracted parasitics back
and moves the cells on paths within 5 ps of failing to SLVT where hold has
30 ps to spare, which changes no wire:

.. code-block:: text

   trim round 1: 10 failing endpoints, 29 cells to SLVT, setup 5.7 ps, hold 9.2 ps

The table gives the flow's figures at SS, hold at FF, on the extraction,
with sign-off's setup in parentheses where the two differed.

=====================================  ==============  ==============  ==============
Figure                                 Run 26          Run 27, first   Run 27, second
                                                       fix             fix and trim
=====================================  ==============  ==============  ==============
Setup after the tree's repair (ps)     +1.2            +0.9            +0.9
Router violations, route stage         2               3               3
Hold buffers in the fix stage          45              128             45
Router violations, fix stage           2               0               0
Setup, final (ps)                      +10.0           -3.7 (-17.0)    +5.7
Hold at FF, final (ps)                 +8.4            +6.0            +9.2
Cells                                  29,061          29,278          29,195
SLVT cells                             253             251             287
=====================================  ==============  ==============  ==============

5 Sign-off
==========

The whole ``signoff`` run of the trimmed database (ten jobs, 18 minutes,
with ``--record``) passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  routing      6 of 6 items passed, 685 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  ir           2 of 2 items passed, 1070 s
   SIGNOFF PASS wcb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst setup slack was +5.6 ps at SS and its worst hold slack +9.2 ps at
FF in the functional mode (shift: +5.688 ns and +9.2 ps). Its DRC deck ran,
as the command does, on 36 of the die's 150 windows, and its notes mark
power and IR drop as estimates, since the SRAM has a typical-only view and
an assumed 2.5 mW. The figures went to ``runs/signoff.csv`` (setup 5.6 ps,
hold 9.2 ps, 36.3 mW, 276,926 um of wire). The project's own checks of the
same database: the scan shift through the four chains of 1,848 flops and
the four-state simulation passed, SLVT cells are 1.0% (287 of 29,195), and
the utilization is 57.50% against 52% (missed).


6 Not run or not checked
========================

The ECO stage's own report after its swaps reads a worst setup slack of
-1,345.5 ps, which a new session of its database does not show (+1.1 ps on
the same parasitics, with the constraints read before them). It comes after six clock cells in front of late port
registers are swapped to SLVT in the same session, and was not traced
further. Utilization remains over its target (own check), and the top has not yet
been placed on this slice's views. The trim's swaps are made after the
fix stage's route, so a later change to any earlier stage runs them again.
