====================================================
Slice run 26: AND-OR gates out of mapping, fix stage
====================================================

Run 26 is the slice flow from synthesis in ``build/wcb_slice`` on eight
threads, with one change to run 23r: synthesis and repair leave out the
AND-OR gates that the router could not reach (commit 57108dc). Its routed
database then went through a new fix stage (commit 9e8d95c).

1 Cause and change
==================

Run 23r's router stalled at 232 violations within x 70 to 100 um and y 70
to 90 um. Counted by the cells that each violation's box touches (50 nm
around it), four masters stood out:

=============  ===========
Cell           Violations
=============  ===========
AO221x1        61
OA222x2        36
AO32x1         24
AO222x2        15
SDFHx1         19
OR4x1          13
=============  ===========

AO221x1, AO221x2, AO222x2, AO32x1, AO32x2 and OA222x2 are now left out of
mapping and repair. Synthesis mapped the logic with simpler gates: 25,933
cells (25,147 before) and 6,265 um2 with the macros (6,210 before).

2 Results
=========

The table compares run 26 with run 23r, at SS, hold at FF from the tree on.

=====================================  ==============  ==============
Figure                                 Run 23r         Run 26
=====================================  ==============  ==============
Placed cells (with scan)               24,681          25,387
Setup at placement (ps)                +1.3            +2.0
Setup after the tree's repair (ps)     -2.6            +1.2
Cells after the tree's repair          28,043          28,599
Global-route overflow                  0               0
Router violations, rounds 0 to 3       22,717 to       18,376 to
                                       3,195           929
Router violations after 16 rounds      232             2
Route stage (min)                      138             52
Setup after the swaps, routed (ps)     -6.6            +11.0
Hold at FF, routed (ps)                +3.5            -8.1
=====================================  ==============  ==============

The router's counts after each round were 18,376, 5,394, 4,986, 929, 360,
172, 72, 47, 41, 39, 22, 13, 7, 7, 2, 2 and 2. The two left are one short
on M4 between an SRAM clock gate's net and the SRAM of lane 5, at x 110.6
um and y 12.2 um.

3 First sign-off run
====================

The whole ``signoff`` run of run 26's final database (eight jobs) failed
on five items, all small:

.. code-block:: text

   FAIL  electrical  slew/SS: 10 pins over; worst _26337_/A2 0.3133 ns (at most 0.3)
   FAIL  slack       hold/FF: -0.0081 ns, u_merge.s1_ram_write[0] to gen_data[0] wen_in; 1 of 23910 endpoints
   FAIL  clocks      port_skew/SS: 0.0721 ns (at most 0.0588), u_output.out_data[343] at 0.3494, mean 0.2773
   OPEN  routing     2 shorts on M4 at 110.776 12.204 um
   OPEN  lvs         1 short: VDD to clknet_2_0__leaf__38739__clone_69_gclk
   FAIL  drc         M4.AUX.3: 1 at (110.97, 12.22)
   FAIL  record      synth_cells 25923 (recorded 25137), wire_length_um 2.7669e+05 (2.8318e+05)

The ten slew pins share one net of 30 loads, driven by an AND2x2 that the
ECO stage had already made SLVT. The 38 late port registers (out_data bits
of lanes 4 and 5) sit behind one cloned clock gate, an ICGx1 with a 101 ps
output slew. The hold miss is an SRAM write enable driven through one
inverter.

4 Fix stage
===========

The ECO stage now moves the clock gate and buffers in front of late port
registers to SLVT (six cells, which took the latest of them from 373.9 ps
to 347.0 ps on the flow's extraction) and judges slew against 95% of the
limit. A new fix stage on the routed database then:

- repairs hold with FF alone loaded, with the delay cells freed (45 buffers
  at a 10 ps margin),
- upsizes the drivers that the swaps left over the slew limit (two AND2x2
  to AND2x4, SLVT),
- moves only the new and resized cells, with every other cell locked,
- routes every net again on its guides.

The first version rerouted only the 97 changed nets among the untouched
wires. In that session the router twice stopped where it found no access
point for a pin among wires that it had not laid (DRT-1231, scan-enable
pins of scan flops in the match and order logic), and the stage removed
those pins' nets as well and started again. Its third start routed, but
left 710 violations (shorts and end-of-line rules on M2 to M4) that its
later rounds did not touch, taking no time at all. The stage therefore
routes every net again, as the route stage does (50 minutes on eight
threads):

=====================================  ==============  ==============
Figure                                 Route stage     Fix stage
=====================================  ==============  ==============
Router violations, rounds 0 to 4       18,376 to 360   18,528 to 340
Router violations after 16 rounds      2               2
Setup, SS, extracted (ps)              +11.0           +10.0
Hold, FF, extracted (ps)               -8.1            +8.4
Cells                                  29,016          29,061
=====================================  ==============  ==============

The two violations are again the short between the SRAM clock gate's leaf
net and the lane 5 SRAM, now at y 15.3 um. That leaf, driven by a buffer
left of the SRAM, also clocks one output register of lane 6
(``u_output.out_data[390]``) right of it, and the slice has no horizontal
layer above the SRAMs, so the router crosses the SRAM's edge on M4.

5 Second sign-off run
=====================

The whole ``signoff`` run of the fixed database (twelve jobs, 23 minutes,
with ``--record``) passed 24 checks. Slack at SS and FF in both modes
(setup +12.0 ps, hold +8.4 ps), clocks and electrical now pass, and only
the short remains:

.. code-block:: text

   OPEN  routing  rules/Short/M4: 2 ... clknet_2_0__leaf__38739__clone_69_gclk at 110.776 15.276 um
   OPEN  lvs      1 shorts: VDD to clknet_2_0__leaf__38739__clone_69_gclk
   FAIL  drc      rule/M4.AUX.3: 1 of 'M4 may not bend' at (110.97, 15.29)
   SIGNOFF FAIL wcb_slice (not signed off): 24 passed; failed: drc; open: routing, lvs

The run wrote its figures to ``runs/signoff.csv`` (synthesis cells 25,923,
wire length 276,710 um, cell area 5,277 um2). The project's own checks of
the final database gave 0.9% SLVT cells (253 of 29,061) and 57.42%
utilization against 52%. The scan shift through the four chains and the
four-state simulation passed on the final netlist.

6 Not run or not checked
========================

The short's cause is in the clock tree stage, which clusters a register of
lane 6 with registers of lane 5 across the SRAM. A trial of the fix stage
moved that one sink, on the clock net left in violation, to a leaf of the
same gate on its own side (``clknet_2_3__leaf__38739__clone_69_gclk``) and
routed every net again. That route converged more slowly (18,698, 5,487,
5,099, 944, 391, 172, 107, 88, 83, 73, 65 and 65 violations after rounds 0
to 11, on a machine shared with a CI run) and was stopped there, so the
move was not kept. The fix belongs in the clock tree stage, which should
not cluster registers of two pin channels across an SRAM. Utilization
remains over its target (own check). The placed count rose by 706 cells
with the simpler gates, away from the 24,000 of the specification. The top
has not yet taken this slice's views. Their abstract differs from run 23r's
in the extent of some layers' obstructions (up to 91.049 um high against
91.589 um), so the top must be placed again on it for the macro check to
compare the abstract that the layout used.
