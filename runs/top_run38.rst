==========================================================
Top run 38: inbound pins on both notch edges, first sign-off
==========================================================

Run 38 is the top flow from synthesis to GDS on eight threads, in
``build/wcb_top``, on the views of slice run 31 (``runs/slice_run31.rst``),
at commit 6eb0a78. Its changes from run 37 are the slice's threshold of one
(RTL), the inbound pins on both inner edges of the notch, M5 pins kept out
of the M5 strap columns, the top's M9 supply pins and the bump sources of
the present outline. Trial 38t, before it, ran the same floorplan on slice
views from the slice's placement and global-route databases (four threads,
``build/wcb_top_trial``) to judge the pins at global route; its figures are
not the design's.

1 Pins and their check
======================

``in_data``, ``in_be`` and ``in_addr`` stand on the notch's horizontal
inner edge, ``in_addr`` next to the inner corner. ``in_stream``,
``in_relaxed``, ``in_valid``, ``in_ready``, ``core_clk`` and ``core_rst_n``
stand on its vertical inner edge, in its upper 5 um (y = 163.2 to
167.5 um), so that their wires climb only a few um of the 2.8 um strip
beside slice 4 to the hub. In run 34 the same pins spread 25 um down that
edge, and its global-route cells overflowed by 85. Both trial 38t and run
38 routed globally without overflow, with 15% of each layer kept back.

The floorplan check now names both edges (``notch_horizontal`` and
``notch_vertical``, found from the die polygon's inner corner). Before, any
pin inside the bounding box passed as ``inside``. On a copy of the trial's
grid database with three pins moved, it failed as it should:

.. code-block:: text

   FAIL pins: 6 problems
        in_addr[0] is on the notch_vertical edge, not notch_horizontal
        in_data[5] is on the bottom edge, not notch_horizontal
        in_valid is on the notch_horizontal edge, not notch_vertical

The top's check had not run through since the slice's placement figures
were added to it (no ``placement_growth`` for the top). Run on the trial,
it also showed 88 M5 pins in M5 strap columns, because it compared every
supply shape of the column over the whole die height, and the top's
supply shapes above M7 and its missing M9 pins. The strap rule now counts
a strap within the pin channel's depth of the pin (an ``in_data`` pin moved
under a hub strap fails), the pins skip the strap columns, the limit for
supply shapes is the level's own top supply layer (M9 for the top), and
pdngen makes the M9 straps the top's supply pins. The check then passed
every rule on the trial's stitched database:

.. code-block:: text

   PASS pins: 1400 signal pins on their edges, on tracks, clear of straps, lanes beside their channels
   PASS layers: signal shapes and routing settings at or below M7, supply shapes at or below M9, supply pins on M9

2 Bump sources
==============

``scripts/ir_sources.tcl`` writes the [power] sources of
``signoff/wcb_top.toml`` from the outline (``flow/top/outline.tcl``, shared
with the floorplan) and the bump rule, which ``flow/top/ir.tcl`` shares.
The outline of 673.92 by 336.96 um with its 336.96 by 168.48 um notch gives
63 VDD and 60 VSS pads, with 378 and 360 points on the M9 straps. The
block committed before held 57 and 54 pads of the old 639.36 by 319.68 um
outline, seven of them inside the notch. CI checks the block against the
outline, and the IR stage checks it against the placed grid: on run 38's
grid the two were equal. The flow's own analysis at TT on run 38's
placement (before the clock tree, 233 mW assumed, estimate) read 3.01% on
VDD and 1.87% on VSS; trial 38t read 2.21% and 1.87%.

3 Results
=========

The table gives the flow's figures at SS, with hold as reported at each
stage (FF after the clock tree).

=======================================  ==============  ==============
Figure                                   Run 37          Run 38
=======================================  ==============  ==============
Synthesized cells                        32,958          32,966
Setup after placement repair (ps)        +22.2           +26.3
Setup / hold after the tree (ps)         +2.4 / -35.5    -10.5 / -22.5
Global-route overflow                    0               0
Setup / hold on global routes (ps)       -124.5 / -21.7  -118.2 / -26.2
Core skew on global routes, SS / FF (ps) 73.9 / 84.9     83.6 / 98.3
Setup / hold after the repair stage (ps) -16.8 / +2.3    -66.1 / +9.8
Cells after the repair stage             49,188          49,764
Router violations, rounds 0 to 4         39,711 ...      51,030, 25,903,
                                         1,370           21,982, 9,398,
                                                         6,570
Extracted setup / hold (ps)              -69.5 / -20.1   -107.4 / -17.4
Core skew extracted, SS / FF (ps)        104.4 / 115.4   107.0 / 109.9
=======================================  ==============  ==============

The repair stage's worst paths were the scan inputs of the skid buffer
(``u_inbound.skid[112]/SI``, -66.1 ps) and the release buffer's
``above_mask`` flops. On the extraction the release slot flops lead
(``u_release.slot0[118]/D``, -107.4 ps), then slice 0's ``out_pop``.

The detailed route converged more slowly than run 37's and ended at 6,570
violations, all at y = 208 to 216 um, the strip below the bus edges of
slices 0 and 1, where the IN1 copies A0 and A1 and the hub's flop cluster
stand (x 280 to 320 um: 2,163; 240 to 280: 1,733; 200 to 240: 886; 160 to
200: 854). Their types: 2,484 end-of-line keep-outs, 2,160 shorts, 613
spacing, mostly on M2 to M4. Run 37 had 1,370 in the same strip. The cause
of the rise was not found in this run: the global route had no overflow
there, and the layout picture shows the hub's cluster as in run 37.

4 Fix stage and sign-off
========================

The fix stage (repair on the extraction, then every net routed again on
its guides for the route stage's five rounds) was run as trial 38f (commit b221a43) in
``build/wcb_top_fix``, beside the sign-off run. Its repair took setup from
-107.4 to -34.9 ps (estimate, 27 endpoints left) and hold to +10.0 ps with
340 hold buffers; 11,836 nets changed or in violations. Its whole route of
44,511 nets went through 43,469, 17,338, 14,502, 3,617 and 1,800
violations, against the route stage's 6,570, and the 1,800 lie in the same
strip (x 240 to 280 um: 474, 200 to 240 um: 431, 560 to 600 um: 195). The
final stage's extraction of that database read setup -57.3 ps on
``u_release.slot0[118]/D``, hold -18.7 ps and core skew 107.1 and 114.1 ps
at SS and FF (flow report). It was not judged by sign-off.

The sign-off run judged ``build/wcb_top``'s final database, which was
written from the route stage's database without the fix stage, so that
the top's first whole sign-off since run 25 could finish in this session.
Its figures are therefore those of an unrepaired extraction.

The sign-off run (three jobs) ended as below. DRC ran on its own beside
it with two jobs, and had finished 218 of its 463 windows after 92 minutes
when it was stopped, before the session ended, so DRC was not judged.

.. code-block:: text

   OPEN  slack        26 of 33 items passed
         fail setup/func/SS: -0.10738 ns, u_release.grant[0]/QN to u_release.slot0[118]/D; 151 of 31580 endpoints miss
         fail hold/func/FF: -0.017397 ns, u_inbound.u_in1_c1.relaxed/QN to gen_slice[7].u_slice/wr_relaxed; 109 of 22719 endpoints miss
   OPEN  electrical   5 of 13 items passed   (368 pins over the slew limit at SS, worst 0.5 ns)
   OPEN  ir           1 of 2 items passed    (VDD 2.781%, 19.5 mV at the core clock's input buffer, (339.093, 170.37))
   OPEN  clocks       14 of 16 items passed  (slew 178.52 ps at TT on 28 pins of u_pending.merge_report_stream)
   OPEN  lvs          6 of 7 items passed    (127 shorts)
   OPEN  routing      4 of 38 items passed
   OPEN  size         1 of 2 items passed    (30898 cells, at most 27000)
   SIGNOFF FAIL wcb_top (not signed off): 18 passed; failed: structure, macros, levels; open: size, routing, ir, lvs, slack, clocks, electrical, record

Structure, macros and levels failed only because their pending rows from
run 25 had nothing left to cover: each check passed, and the rows are
removed. Equivalence, RTL, crossings, power, gate-level simulation (24 of
24), grid, placement, corners, parasitics, constraints, bench, coverage and
mutants passed. The IR check now runs on the bump sources of the present
outline; its worst VDD point is the core clock's input buffer beside the
notch's inner corner, where ``core_clk`` now enters on the vertical edge.

The project's own checks on the final netlists of run 38 and slice run 31:
scan shift through all 33 chains and the four-state run passed; SLVT share
0.3% and channels of at most 9.72 um passed; flat timing failed (setup
-994.2 ps at SS on the ``scan_en`` bound and -365.0 ps at FF, hold -28.7
and -25.2 ps, boundary misses on slice 0's ``out_pop``, -166.0 ps); the
core skew over all 67,853 sinks is 154.6 ps at SS and 134.7 ps at FF
(limit 100 ps); the IR split is 3.005% against 3%. The IR split now reads
an ``open`` IR check (one that ran and failed under a pending row) as run.

5 Sign-off of the fix stage's database
======================================

In a later session on the same machine, trial 38f's databases (the fix
stage of the committed flow, whose route and repair scripts are unchanged
since commit b221a43) were copied into ``build/wcb_top`` in place of the
unrepaired final, streamed, and judged by a whole ``signoff`` run on
twelve jobs, DRC included. It took 54 minutes and ended as below.

.. code-block:: text

   OPEN  slack        26 of 33 items passed
         fail setup/func/SS: -0.057277 ns, u_release.grant[0]/QN to u_release.slot0[118]/D; 43 of 31580 endpoints miss
         fail hold/func/FF: -0.018698 ns, u_inbound.u_in1_c0.valid/QN to u_inbound.u_in1_c0.data[63]/SI; 1 of 22719 endpoints miss
   OPEN  electrical   7 of 13 items passed   (37 pins over the slew limit at SS, worst feed_column_239_cell/A 0.4405 ns)
   OPEN  ir           1 of 2 items passed    (VDD 2.7773%, 19.4 mV at the core clock's input buffer)
   OPEN  clocks       14 of 16 items passed  (slew 121.03 ps at TT on 22 pins, u_pending.merge_report_stream[15])
   OPEN  lvs          6 of 7 items passed    (85 shorts)
   OPEN  routing      4 of 34 items passed   (1,710 markers, 1,681 at y = 208 to 216 um)
   OPEN  drc          3 of 16 items passed
   OPEN  size         1 of 2 items passed    (30898 cells, at most 27000)
   SIGNOFF OPEN wcb_top (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record

Every failure lies under a pending row. DRC ran the deck's 258 rules, and
13 rules fail where a stock block has none. Twelve of them (M4 to M7 and V3
to V6 spacing, bends and cut widths, 147 markers) lie at y = 210 to 216 um
in x = 234 to 273 um, where the router's violations are. The thirteenth,
M6.W.2 (457 markers, an M6 shape at most 0.64 um tall), is the grid's: each
via stack from a top M5 strap up to an M8 strap lands on M6 with a pad of
0.288 by 1.536 um, the full height of the 1.6 um M8 strap. The markers lie
under every M8 strap over the hub, the channels and the release strip. The
slices' own stacks, limited to two rows of cuts, have none.

The single hold miss is a scan input fed straight from the previous flop's
``QN``, with no cell between, after the fix stage's whole route. The
clock-slew miss is a leaf of tap 18, whose group took in
``merge_report_stream`` flops of the gather channel and of the lower
channel, 107 um apart across slices 4 and 5.

6 Not done
==========

The cause of the router's violations below slices 0 and 1 was found in
the next run's placement (``runs/top_run39.rst``). The top's kit-update
ECO has no frozen database to start from.
