========================================
Slice run 23: clock strays and slew
========================================

Run 22 failed sign-off's clock slew at one register and its electrical check
at 178 routed pins. Run 23 repeats run 22 from its scan database, with the
same placement (24,681 cells), in a build of its own on eight threads
(commit c6f000c; its ECO stage again at commit 65fa603, run 23e).

1 Causes and fixes
==================

The one clock pin over the limit, ``u_merge.s1_ram_write[0]``, sat 92 um
from its driver on an inner net of the register tree, among six leaf
buffers, and its slew at TT was 77.0 ps against 60 ps. The clock stage now
moves every register clock pin that lies more than 40 um from its driver on
such a net to the nearest leaf net that the same net drives. Run 22's
database has exactly that one:

.. code-block:: text

   stray clock sink u_merge.s1_ram_write\[0\]$_SDFF_PN0_ on clknet_3_0__leaf_core_clk_regs moved to clknet_leaf_58_core_clk_regs (37.5 um away)

Repair on global routes had held the slew to the SDC's 300 ps, and 178 pins
were over it once routed. That repair now keeps a 15% margin. Run 23 then
had 16 pins over the limit, all loads of one INVx1 with 15 loads at 313.2 ps.
The ECO stage now also moves the drivers of routed slew violations to SLVT
under its hold guard, which cleared the net with one swap (run 23e).

2 Results
=========

The table compares run 22 with run 23. Timing is at SS with propagated
clocks, hold at FF, and the sign-off rows come from whole ``signoff`` runs.

===================================  ==============  ==============
Figure                               Run 22          Run 23
===================================  ==============  ==============
Setup after the tree, repaired (ps)  -4.7            -2.6
Setup on global routes, SS (ps)      +20.5           +20.1
Hold on global routes, FF (ps)       +7.0            +4.3
Cells after repair                   28,475          28,366
Router violations                    77              232
Setup, routed, after swaps (ps)      -7.0            -6.6
Hold, routed (ps)                    +6.4            +3.5
Sign-off clocks                      1 pin over      passed
Sign-off electrical                  178 pins over   16 pins over; run 23e: see below
Sign-off LVS shorts                  23              35
===================================  ==============  ==============

The router again stalled among the age and dependency logic, within x 70 to
100 um and y 70 to 90 um, at 232 violations after 16 rounds against run 22's
77, with 109 cells fewer. Why the same placement routes worse was not
found.

3 Not run or not checked
========================

The top still uses run 22's GDS and views, so run 23 was not taken through
the top. Utilization stays at 57.1% against 52%, because the placement is
run 22's.
