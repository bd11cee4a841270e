=========================================================
Top run 39: IN1 copies spread below their slices
=========================================================

Run 39 is the top flow from placement to GDS on eight threads, in
``build/wcb_top_r39``, on the views of slice run 31, at commit 558316b.
Synthesis, floorplan and grid are run 38's databases, whose inputs that
commit leaves unchanged. The grid's via stacks limited to seven rows
(commit ba8f2d9) came after the run started and are not in it.

1 Cause of the router's violations
==================================

Nearly every violation that the router left in run 38 (6,551 of 6,570) lay at y = 208 to 216 um,
in the rows below the bus edges of slices 0 and 1 and in the gather
channel. The placement shows why. The flow moves each IN1 copy flop, with
the inverters and buffers before the slice pins, to the mean of the pins
that it drives, held within its channel. The bus pins of slices 0 and 1 all
lie at y = 216 um, so all 1,248 flops of copies A0 and A1 were put on the
hub's top row, and legalization packed them, their buffers and the left
gather's cells into the five rows below the bus edges, where the slices'
2,778 bus pins come down. Copies B and C, whose pins lie on both sides of
their channels, went to the channel's middle row. The table gives the
densest 1 um band of standard cells (area over band area) at placement.

=============================================  =========  =========
Band                                           Run 38     Run 39
=============================================  =========  =========
Hub below slices 0 and 1, x = 100 to 330 um    74.6%      44.5%
Gather channel, x = 340 to 665 um              74.6%      54.0%
=============================================  =========  =========

The flops of each copy are now dealt, in the order of their x, over eight
heights 2.16 um apart below the hub's top for copy A and over five heights
1.62 um apart about the channel's middle for copies B and C, so that the
flops of neighbouring pins stand at different heights.

2 Clock taps by channel row
===========================

The clock stage groups the top's registers into taps by region. All
channels were one region, so a group within the tap span could take in
flops of the gather channel and of the lower channel, 107 um apart across
slices 4 and 5. In run 38 one leaf of tap 18 ran from y = 106 to 213 um,
and sign-off read 121.0 ps of clock slew at TT on 22 pins of
``u_pending.merge_report_stream`` (at most 60 ps). The channels and the
right edge are now told apart by the slice row below them.

3 Trim stage
============

After the fix stage's whole route, run 38's extraction left setup -57.3 ps
on 43 endpoints. The final stage is now followed by a trim in a session of
its own: cells on paths within 10 ps of setup go one flavor faster where
their pins have 30 ps of hold slack, and cells on paths that miss hold go
one flavor slower where their pins have 60 ps of setup slack. A swap
changes no wire. On run 38's fix-stage extraction it swapped 159 cells to
SLVT and took setup from -57.3 to -42.3 ps. Its one hold miss, a scan input
fed straight from the previous flop's ``QN``, has no cell to swap.
After run 39 the trim stopped reading the RVT buffer views a second time
(the timing views already hold them); run on run 39's trimmed database, the
changed script read the same slack and made no swap.

4 Results
=========

The table gives the flow's figures at SS, with hold as reported at each
stage (FF after the clock tree).

=======================================  ===================  ===================
Figure                                   Run 38               Run 39
=======================================  ===================  ===================
Setup / hold after placement (ps)        +26.3 / +8.5         +26.3 / +8.5
Setup / hold after the tree (ps)         -10.5 / -22.5        -37.1 / -15.6
Global-route overflow                    0                    33
Setup / hold on global routes (ps)       -118.2 / -26.2       -165.5 / -20.1
Core skew on global routes, SS / FF (ps) 83.6 / 98.3          66.1 / 88.3
Setup / hold after the repair stage (ps) -66.1 / +9.8         -80.2 / -7.0
Cells after the repair stage             49,764               49,794
Route stage, violations by round         51,030, 25,903,      35,743, 12,039,
                                         21,982, 9,398,       10,426, 2,251,
                                         6,570                988
Fix stage's repair, estimate (ps)        -34.9 / +10.0        -7.3 / +3.3
Fix stage's route, violations by round   43,469, 17,338,      34,458, 11,200,
                                         14,502, 3,617,       8,748, 1,824,
                                         1,800                669
Extracted setup / hold (ps)              -57.3 / -18.7        -71.1 / -8.7
Core skew extracted, SS / FF (ps)        107.1 / 114.1        87.3 / 99.8
Cells in the final database              50,536               50,420
=======================================  ===================  ===================

The rows below slices 0 and 1 now route: of the route stage's 988
violations, 26 lie in the hub left of x = 320 um, and 919 lie at y = 208 to
216 um in the gather channel, where the bus pins of slices 2 to 5 face each
other across 9.72 um. The fix stage's 669 lie there as well (646 at y =
208 to 216 um, x = 320 to 640 um). The 33 global-route overflows of run 39
were not traced; they did not stop the detailed route.

The extraction's worst setup is a scan input, ``u_inbound.skid[112]/SI``,
fed from the ``scan_in[0]`` port, which the flow times at the functional
period; the worst functional paths are the release buffer's slot flops
(-32.2 ps) and ``above_mask`` (-21.9 ps after the trim). The trim swapped
141 cells one flavor faster and one slower, which took hold from -8.7 to
-0.6 ps.

5 Sign-off
==========

After the final stage's stream, run 39's database was moved into
``build/wcb_top`` and judged by a whole ``signoff`` run on twelve jobs, DRC
included (36 minutes).

.. code-block:: text

   OPEN  slack        30 of 33 items passed
         fail setup/func/SS: -0.084552 ns, scan_in[0] to u_inbound.skid[112]/SI; 10 of 31580 endpoints miss, by 0.1885 ns in all
         fail hold/func/FF: -0.000638 ns, u_inbound.u_in1_c0.valid/QN to u_inbound.u_in1_c0.stream[0]/SI; 1 of 22719 endpoints miss
   OPEN  electrical   7 of 13 items passed   (31 pins over the slew limit at SS, worst 0.4046 ns)
   OPEN  ir           1 of 2 items passed    (VDD 2.9106%, 20.4 mV by the notch's inner corner)
   OPEN  clocks       14 of 16 items passed  (slew 107.71 ps at TT on u_inbound.u_in1_a1.valid/CLK, 1 pin)
   OPEN  lvs          6 of 7 items passed    (28 shorts)
   OPEN  routing      4 of 23 items passed   (629 markers, 595 in the gather channel)
   OPEN  drc          3 of 8 items passed    (5 rules)
   OPEN  size         1 of 2 items passed    (30898 cells, at most 27000)
   SIGNOFF OPEN wcb_top (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record

Against run 38 with its fix stage (``runs/top_run38.rst``, section 5), the
clock slew of the tap that spanned both right-hand channels is gone (22
pins to one), LVS shorts fell from 85 to 28 and the DRC rules that fail
from 13 to 5, of which M6.W.2 (460 markers) is the grid's and is fixed in
the flow after this run. Hold improved from -18.7 to -0.6 ps. Setup is led
by the scan input that ``scan_in[0]`` feeds (-84.6 ps), which sign-off
times at the functional period, and the functional misses are on the
release buffer. The IR drop rose from 2.777% to 2.911%, at the same corner.

The project's own checks on the final netlists of run 39 and slice run 31:
scan shift through all 33 chains and the four-state run passed; SLVT share
1.4% and channels of at most 9.72 um passed; flat timing failed (setup
-933.3 ps and hold -11.9 ps at SS, -289.6 and -5.8 ps at FF, boundary
misses on slice 0's ``merge_timeout`` at -9.4 ps and reset at -3.7 ps); the
core skew over all 67,853 sinks is 143.1 ps at SS and 132.4 ps at FF; the
IR split is 3.135% against 3%.

6 Not done
==========

The grid's seven-row via stacks, the remaining gather-channel violations,
the scan input of chain 0, the one far clock sink and the IR drop by the
notch's corner are left for the next run. The top's kit-update ECO has no
frozen database to start from.
