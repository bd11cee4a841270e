==============================================================
Slice runs 21 and 22: sign-off misses of run 20 at their cause
==============================================================

1 Cause
=======

The whole ``signoff`` run of the routed slice of run 20 failed slack,
electrical and LVS. Each miss was traced to the flow.

Hold at the ports. The flow repaired hold with SS and FF loaded in one
session and ended at +0.9 ps, while sign-off found -14.8 ps at SS (``scan_en``
to SE) and -6.2 ps at FF (``wr_data`` to S0). The port budgets count from the
register nearest the mean clock arrival, and with both corners loaded the
helper takes the register that is nearest at both. Sign-off, one corner at a
time, takes another. Timing of the routed database of run 20 in the flow's
own sessions showed it:

.. code-block:: text

   SS and FF together   worst hold +0.9 ps, reference u_match.entry_addr[524]
   SS alone             worst hold -36.5 ps, s0_data[258]/SE, reference s0_data[351]
   FF alone             worst hold -7.5 ps, s0_data[6]/D, reference u_output.spare[0][831]

Slew. The register file's clock pin is 25 fF, and the SRAM wrapper's ICGx1
in RVT drove it alone (404 ps at SS against sign-off's 320 ps). Sign-off
holds every pin to 320 ps, where some Liberty limits of the kit are higher,
so the flow's own report counted 42 misses and sign-off 295.

Port buffers. The slice had no ``buffer_ports``. Repair put buffers on most
inputs for their fanout, and left ``wr_valid``, ``close_valid``, ``out_pop``,
``core_rst_n`` and ``cfg_merge_timeout[4]`` without one.

Router violations. The 55 violations, and the 17 shorts of LVS that follow
from them, lay left of mask copy B, among cells placed at about 50% with up
to 2,400 pins in 100 um2. The routed wire there ran to the highest M4 and M5
use of the slice, since the copy's pin wires cross the age and dependency
logic.

2 Changes
=========

- Repair on global routes runs twice more, in sessions of one corner each
  (``grt_corner.tcl``): setup, slew and hold at SS, then hold at FF.
- Inputs get buffers ahead of global placement, and repair keeps buffers.
  Inserted after placement, the 641 buffers stood at their pins, and
  legalization moved cells up to 40 um.
- The register file clock gates become ICGx4 in LVT in the floorplan stage.
- The SDC sets a transition limit of 300 ps.
- Global placement keeps the area x 95 to 139 um, y 58 to 91 um at 60% of
  the target density with a partial blockage, removed before the database is
  written. Left in place, the legalizer took it as a full blockage and moved
  cells up to 51 um.
- Repair on global routes aims 20 ps above zero, since run 20 lost 36 ps of
  setup between global and detailed routing.
- An ECO stage on the routed database moves LVT cells of failing paths to
  SLVT at SS alone. The two flavors share outline and pins, so no cell moves
  and no wire changes. A first ECO that inserted buffers and ran the detailed
  router again was withdrawn: on run 20's routed slice the router rerouted
  every net and counted 542,458 violations a third of the way through its
  first pass. On run 20's database the swaps took setup from -46.1 to
  -29.0 ps (410 cells).

3 Results
=========

The table compares run 21 with run 20 at SS. Placement figures are on
global-route parasitics, tree figures before repair on placement parasitics.

====================================  ===============  ===============
Figure                                Run 20           Run 21
====================================  ===============  ===============
Placed cells                          24,469           24,748
Placed setup (ps)                     0.0              -2.6
Tree, setup before repair (ps)        -51.0            -38.0
Tree, hold before repair (ps)         -79.5            -35.8
Hold buffers of the tree stage        1,780            2,172
Global route, repaired: setup (ps)    -10.2            0.0
Global route, repaired: hold (ps)     +9.2             +9.6
Repaired at SS alone: hold (ps)       --               +10.4
Repaired at FF alone: hold (ps)       --               +10.0
Cells before detailed routing         27,856           28,371
Global-route demand (M2 / total)      42.0% / 34.8%    43.6% / 35.6%
====================================  ===============  ===============

At SS alone the global routes of run 21 needed 16 hold buffers and at FF
alone 19, against the hundreds of port paths that sign-off had found short
on run 20's routes. The detailed route of run 21 converged far more slowly
than run 20's and was stopped after its tenth iteration:

.. code-block:: text

   run 20   21004  8228  7597  2515  1390   953   584   473   355   313
   run 21   24636 11141 10529  4880  3741  3280  2857  2592  2366  1993

The partial blockage had moved its cells into the band y = 30 to 60 um
between the data macros and the far edge, where bins of 10 um by 10 um went
from at most 73% to 77% of cell area. Run 22 keeps every other change and
drops the blockage.

4 Run 20's database through the new stages
==========================================

Run 20's routed database was taken through the new ECO and final stages in
a scratch folder, with the database and DEF written before extraction, and
streamed again. ``signoff`` then gave:

====================  ====================================  ===========================
Check                 Run 20 as streamed                    Run 20, new ECO and final
====================  ====================================  ===========================
routing               24,800 markers (min area, corner      the router's 55 alone
                      spacing, end of line, shorts)
drc                   failed: 7,044 V1.M2.EN.2, 1,172       passed
                      M3.S.6, 250 M2.S.6, 5 V1.S.3
lvs                   17 shorts, 5 M2 shapes missing        18 shorts, nothing missing
power, ir             passed                                not run again
setup at SS (ps)      -46.1                                 -29.0 after 410 swaps
====================  ====================================  ===========================

The shorts are the router's violations left of mask copy B.

5 Run 22
========

Run 22 is run 21 without the partial blockage, built from the slice flow of
commit dc00a39 in a folder of its own. The table gives its figures at SS.

=======================================  ================
Figure                                   Run 22
=======================================  ================
Placed cells                             24,681
Placed setup on global routes (ps)       0.0
Tree, setup / hold before repair (ps)    -51.5 / -36.3
Repaired on global routes: setup (ps)    0.0
Hold at SS alone / FF alone (ps)         +17.6 / +7.0
Cells before detailed routing            28,475
Router violations after 16 iterations    77
Setup on extracted routes (ps)           -57.6 (TNS -1,066)
After the swap ECO (ps)                  -7.0 (TNS -32), 294 cells
=======================================  ================

The router's violations lie within x 70 to 100 um and y 70 to 90 um, among
the age and dependency logic below the far edge, where run 20's lay further
right. The whole ``signoff`` run of run 22 gave:

.. code-block:: text

   PASS  placement size grid structure design crossings macros equiv bench
         coverage parasitics corners exceptions constrained sdc gatesim rtl
         power drc mutants ir
   PASS  slack        every mode and corner (failed only on its pending row)
   OPEN  electrical   slew/func/SS: 178 pins over 0.3 ns, worst _24744_/A 0.3386 ns
   OPEN  lvs          23 shorts, from the router's violations
   FAIL  routing      the router's violations, x 79 to 99 um, y 74 to 85 um
   FAIL  clocks       slew/func/TT: 77.006 ps (at most 60), u_merge.s1_ram_write[0]/CLK
   ERROR record       runs/signoff.csv has no row for wcb_slice

The slack check passes at SS and FF in both modes, where run 20 missed setup
by 46.1 ps and hold by 14.8 ps. DRC passes. The SDC's 300 ps transition
limit is what sign-off now applies, and 178 routed pins exceed it. The
four-state simulation of the project's own checks passed on run 22's final
netlist. The scan shift passed too, but its harness then fed every chain
zeros (Verilator dropped the writes into its pattern array), so it checked
parity and not length. With the harness fixed, the shift passed again on the
same netlist: four chains of 1,848 flops, 1,880 bits each, no mismatch.

6 Not checked
=============

Run 21 has no routed database, so no sign-off run. The swap ECO leaves hold
and slew unrepaired on the routed database, and its swaps were checked for
hold at SS alone. On run 20's database the ECO and final stages ran in a
scratch folder, not from a clean build.
