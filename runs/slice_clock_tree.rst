===================================================
Slice runs 18 to 20: clock tree, repair and routing
===================================================

1 Cause
=======

Run 17 built the clock tree on the run-15 placement and did not converge in
repair. Three faults lay behind it, each read from the reports of a trial
tree on the scan database (the stage's own commands, ideal clocks replaced by
the built tree, placement parasitics).

The 16 clones of the S0 clock gate took their enable from ``wr_valid`` and
``wr_ready``. The input arrives 881 ps after the mean clock arrival, and the
gates are clocked about 85 ps ahead of their flops, so every clone's enable
failed:

.. code-block:: text

   _37266__clone_93/ENA (ICGx1_ASAP7_75t_L) 1321.96 1534.93 -212.97 (VIOLATED)
   flop_gates: n=202 min 256.6 p10 280.0 mean 303.0 p90 322.5 max 329.9
   flops: n=7405 min 337.6 p10 367.6 mean 388.0 p90 404.9 max 416.4

The picked entry's address and stream were selected by the combinational
pick ahead of the R0 register. Once setup was repaired on global-route
parasitics, ``u_output.r0_addr`` was the worst endpoint in every round
(-81.9 ps at the start of run 18's first round).

With the mask macros behind data macros 2 and 5, each formed a column with
the data macro below it, open only in the 32 um between them. Global
routing of the tree before repair overflowed in the column of mask copy A,
and 407 of the 475 violations were routes forced over a macro:

.. code-block:: text

   M2              307305        129950          42.29%             1 /  0 / 162
   M4              332011        113491          34.18%             3 /  0 / 357
   Total          1358421        511869          37.68%             5 /  3 / 539
   Global routing runtime = 00:12:48

Each estimating global route in repair then took about 13 minutes, and the
detours cost the allocation and occupancy paths up to 250 ps.

2 Changes
=========

The S0 input registers load whenever the registered ``wr_ready`` is 1, so
every gate enable comes from a register (design review R24). The registered
one-hot pick selects the address and stream in R0 (R25). The mask macros
stand at the far edge behind data macros 0 and 7, where few routes cross
them. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
the platform's pattern for weak cells bars elsewhere. The kit update bans
them, so the ECO must replace each (R19). The final stage reads the SPEF once
per corner.

3 Results
=========

The table gives each run's figures at SS. Placement figures are on
global-route parasitics, tree figures before repair on placement parasitics.

====================================  ===========  ===========  ===========
Figure                                Run 18       Run 19       Run 20
====================================  ===========  ===========  ===========
Change                                S0 enable    R0 select    mask macros
Placed cells                          24,715       24,394       24,469
Placed setup (ps)                     -2.7         0.0          0.0
Tree, setup before repair (ps)        -43.1        -107.0       -51.0
Tree, hold before repair (ps)         -55.4        -73.5        -79.5
Hold buffers (delay cells)            1,809        1,735        1,780
Tree global route overflow            yes          539          0
First repair round, end (ps)          --           -256.0       -17.3
====================================  ===========  ===========  ===========

Run 18 was stopped in its first setup round, and run 19 after its first
round, once the global route after it read -256.0 ps with overflow. Run 20
ended the clock tree stage at -23.6 ps after two rounds (on global-route
parasitics, with 27,580 cells) and its global route stage at -10.2 ps of
setup and +9.2 ps of hold, without overflow and without antenna violations.

4 Detailed routing
==================

The route stage of run 20 on 8 threads fell from 21,004 violations after the
first iteration to 64 after the twelfth and then stalled (63, 63, 63, 55).
Its first attempt was stopped in the fifteenth iteration, at six minutes an
iteration on one busy thread, and the stage now stops after 16. The 55 that
remain lie in one area left of mask copy B, among the age and dependency
matrix logic:

.. code-block:: text

   29 Short, 15 Lef58EolKeepOut, 7 Metal Spacing, 3 Lef58SpacingEndOfLine,
   1 Lef58CutSpacingTable
   x 100 to 130 um, y 60 to 80 um, 50 of them on M2

After routing, filler placement stopped the first full attempt, because the
filler list held LVT cells only and the rows also hold SLVT cells and the
SRAM wrapper's RVT clock gates (``DPL-0050 No fillers found for SLVTN``). No
database was written, and the route of 1 hour 44 minutes was lost. The
stage now writes ``route_unfilled.odb`` before filling and places fillers of
all three flavors. Its rerun took 1 hour 53 minutes and left the same 55
violations. The GDS rule then stopped because KLayout takes the format from
the file name, and ``final.gds.new`` has none. It now writes
``final.new.gds`` and renames it.

5 Routed slice
==============

The final stage's own report on the extracted parasitics (one set of rules,
read for SS and FF) gave the figures below.

==================================  ==========================
Figure                              Run 20, routed
==================================  ==========================
Setup WNS at SS (ps)                -46.1
Setup TNS at SS (ps)                -1,906
Worst hold (ps)                     +0.9
Slew misses (320 ps limit)          42, the 20 SRAM clock gates among them
Router violations                   55
Cells                               27,856
==================================  ==========================

The worst setup paths are the entry state (``u_entries.entry_open``,
``entry_valid``) and the dependency rows, 36 to 46 ps short. Every SRAM
clock gate misses the slew limit (up to 404 ps), because the wrapper's
ICGx1 in RVT drives the macro's clock pin alone. The slice's whole
``signoff`` run on this database gave the results below for the checks that
had finished when this record was written. DRC, routing, power, IR drop,
gate-level simulation and mutants had not.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 295 pins over; worst gen_data[0].u_data_ram.u_read_gate.u_icg/GCLK 0.4043 ns
   FAIL  slack        setup/func/SS: -0.046082 ns; 85 of 16297 endpoints miss
                      hold/func/FF: -0.006247 ns, wr_data[6] to s0_data[6]; 56 of 23910 endpoints miss
   FAIL  lvs          17 shorts; 5 wires of the database missing from the GDS
   PASS  lock placement size grid design structure crossings parasitics
         equiv corners macros bench coverage
