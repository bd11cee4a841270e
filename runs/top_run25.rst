=====================================================
Top run 25: via stacks over the slices, clock balance
=====================================================

Run 25 is the top flow from synthesis in ``build/wcb_top``, built on a new
machine together with the slice (slice run 23r, ``runs/slice_run24.rst``).
Synthesis to scan ran through ``make`` at commit ea180d4 on four threads,
with the views of the placed slice. The clock tree, global and detailed
routing were run by hand with the same stage scripts (commit 23e5ed9) and
the views of the slice's tree repaired on global routes
(``SLICE_VIEW_STAGE=grt_ff``), so that the top's tree could start before
the slice was routed. Those views are estimates. The final stage ran the
same way after the ``scan_en`` bound had returned to one core period
(commit 8721b9c), and the stream merged the routed slice's GDS.

1 M6 over the slices
====================

Most of the global route's overflow in runs 21 to 24 lay on M6 over the
slices. The grid's via stacks from the M8 straps down to each slice's M5
straps filled the 1.6 um width of every M8 strap, one stack wherever an M8
strap crossed a slice strap of its own net. Their M6 landings, 0.054 by
1.536 um every 2.976 um along each strap, covered 27.6 of the 91.8 um
height of a slice, so that 30% of the horizontal M6 tracks could not cross
a slice at all. Two rows of cuts a stack (``-max_rows``) leave 2.4 um of
the height covered, and still 450 stacks a rail in each slice.

========================================  ==========  ==========
Figure                                    Run 24      Run 25
========================================  ==========  ==========
M6 height over a slice under landings     27.6 um     2.4 um
Overflow after ten rip-up rounds, M6      2,121       645
Overflow after ten rip-up rounds, total   2,574       1,383
========================================  ==========  ==========

2 Scan enable
=============

Run 25 bounded ``scan_en`` in function by 7 ns, the 10 ns scan period less
the 3 ns that every port has outside the block in shift, since it switches
only in test while the clocks run at the scan rate. Repair then left its
5,600 loads alone. An early ``signoff`` run on the synthesized netlist then
failed the constraint limits:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed
           fail limits/func: set_max_delay: 7 (at most 1.176)

The bound is therefore back at one core period in the constraints, so
run 25's database carries a ``scan_en`` tree that was never repaired
against it. The enable needs a buffer tree of its own, laid out like a
clock trunk, since repair left it 270 ps over the bound in run 24.

3 Clock balance on the routes
=============================

The clock stage pads the taps and the slice drivers against each other on
the placement estimate. On the routes of run 24 the core skew across the
hierarchy rose from 94.9 to 182.2 ps. The global route stage now measures
the arrivals of every tap and slice driver on the routes and pads the early
ones again, in two passes with incremental routing. The table gives the
figures at SS, with the slice's model from its global routes.

==========================================  ==========  ==========
Figure                                      Run 24      Run 25
==========================================  ==========  ==========
Skew, clock stage estimate (ps)             94.9        118.0
Skew on the routes, before balance (ps)     182.2       120.9
Skew on the routes, after balance (ps)      --          65.7 (FF 78.8)
Pad buffers, clock stage / routes           --          207 / 95
==========================================  ==========  ==========

4 Results
=========

The table gives the figures of each stage at SS, with hold at FF once the
tree is built. Placement uses ideal clocks.

==========  ===========  ==========  ==========  ==========  ==========
Stage       Parasitics   WNS (ps)    TNS (ps)    Hold (ps)   Cells
==========  ===========  ==========  ==========  ==========  ==========
place       GR estimate  +28.2       0           +8.5        36,122
scan        placement    -13.0       -422        +0.6        36,645
cts         GR estimate  -16.2       -16         -22.9       39,684
grt         GR           -135.0      -8,131      -37.1       39,779
==========  ===========  ==========  ==========  ==========  ==========

After the balance the worst setup paths end at the slices' ``wr_data``
inputs and the release slots, and the worst hold paths at the pending
report registers. Repair on the routes stayed off in this run.

5 Detailed route
================

The detailed route of run 25 ran on eleven threads, from the global route
above with its 1,383 overflow, for five rounds (the last round's index is
4). The router's count after each round:

=====  ==========  ============
Round  Violations  Time (min)
=====  ==========  ============
0      65,087      34
1      46,906      35
2      46,847      23
3      36,128      58
4      33,634      54
=====  ==========  ============

After round 3 most violations lay on M2 to M4, not on M6, and round 4 left
the same pattern:

.. code-block:: text

   Viol/Layer   M2     V2   M3     V3   M4     V4   M5     M6    M7
   CutSpcTbl    0      0    0      776  0      863  0      0     0
   EOL          1103   0    759    0    748    0    229    122   28
   Metal Spc    1019   0    880    0    575    0    242    203   32
   Short        6614   393  2285   58   3535   54   541    826   109
   eolKeepOut   4233   0    2721   0    4753   0    1223   694   97

The router's first count (65,087) is no lower than run 23b's (61,804), so
relieving M6 alone did not make the top routable. The global route ran with
no layer adjustment, so its capacity on M2 to M4 among the cells of the
gather channel is optimistic, and it still ended with 576 overflow on those layers. The next
run needs an adjustment on the lower layers, as the slice has, and a global
route with no overflow before the detailed route.

6 Final stage
=============

The final stage extracted the routed top (six minutes) and the stream
merged the slice's GDS. Its report on the extracted routes, with the
slice's models from its global routes, at SS with hold at FF:

.. code-block:: text

   SS core skew across the hierarchy  69.6 ps
   FF core skew across the hierarchy  98.3 ps
   u_inbound.skid[117]/SE   1127.06 2771.37 -1644.31 (VIOLATED)   scan_en bound
   u_release.slot1[444]/D   1838.35 2130.26  -291.91 (VIOLATED)   core_clk
   u_pending.release_report_stream[2]/SI  554.82 495.79 -59.03 (VIOLATED)
   u_fabric_reset.clear_n_OR2x2_ASAP7_75t_L_Y/B  320.00 1046.69 -726.69 (VIOLATED)

The skew stays within 100 ps on the extracted routes at both corners. The
``scan_en`` bound fails by 1.6 ns, since the enable was left unrepaired under
the withdrawn 7 ns bound. Core setup falls to -291.9 ps on the release
slots, whose routes the router's detours lengthened, and hold to -59.0 ps.
The fabric-domain miss at the reset synchronizer's clear gate was not read
further.

7 First whole sign-off run
==========================

The first whole ``signoff`` run of the top (commit 7de746b's configuration,
ten jobs, 73 minutes) read run 25's final database and GDS with the slice's
final views. Its verdict was FAIL with 17 checks passed:

.. code-block:: text

   PASS  lock placement size design grid coverage bench crossings parasitics
         corners gatesim power exceptions sdc constrained mutants goals
   FAIL  structure    4 of 6    ahb_hresp constant; ahb_haddr[1:0], ahb_hsize, ahb_htrans[0] unread
   FAIL  macros       6 of 7    lef/wcb_slice: 9 differences from the LEF the layout was made with
   FAIL  equiv        5 of 6    32 of 5184 macro inputs differ: the slices' scan_in pins
   FAIL  rtl          4 of 6    one register undecided (u_inbound.skid_slice[0]); the same scan_in pins
   FAIL  electrical   1 of 13   slew at SS: 492 pins over, worst 1.047 ns on the fabric reset clear
   FAIL  slack        23 of 33  setup -1.644 ns (scan_en), hold -61.9 ps at SS, -65.7 ps at TT
   FAIL  ir           0 of 2    a VDD source point off its strap; VSS 3.44% (at most 2.5)
   FAIL  clocks       14 of 16  clock slew at TT 283.8 ps on 28 pins (at most 60)
   FAIL  routing      4 of 40   the router's violations, most in x 320 to 445 um, y 150 to 207 um
   FAIL  lvs          6 of 7    133 shorts, VDD to VSS among them
   FAIL  drc          3 of 24   21 rules on M3 to M7 and V3 to V7 (1,300 M4.S.2, 431 V4 spacing)
   OPEN  levels                 the slice's own run is OPEN
   ERROR record                 runs/signoff.csv has no row for wcb_top
   PASS  goals

Most of the router's violations lie in the gather channel and at the inner
corner of the notch, where the inbound broadcast crosses into the right
half, so the routing, LVS, slew and clock slew misses share that cause.

The structure misses are the AHB-Lite interface as the specification gives
it, so ``signoff/wcb_top.toml`` now allows them with their reasons, and a
run of the structure check alone then passed (7 of 7). The bump source
points came from a generator that checked only each pad's centre against
the straps, and the VDD straps above the notch begin at y = 169.2 um, 0.2 um
above the lowest point of the first pad row. The generator now keeps only
the points on a strap and the configuration holds its new list (329 VDD
points). The project's own grid analysis of run 25 at TT, with 227 mW
assumed, read 2.11% on VDD and 1.97% on VSS, against 1.57% and 1.33% before
the via stacks onto the slices were cut to two rows, so those stacks carry
a share of the drop, and their row count must be set against it.

The macro view mismatch follows from the hand run: the top was placed with
the slice abstract taken from the slice's grid database, whose implant and
M1 to M3 obstructions differ from the abstract of the final database that
the configuration names. The slices' ``scan_in`` pins are driven by the
top's chains after stitching, which the equivalence and RTL checks count as
differences, since the configuration declares only the top's scan ports as
inserted.

8 Own checks
============

The project's own checks ran on the final netlists of slice run 23r and top
run 25, each copy of the slice with its own parasitics.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Scan shift, 33 chains                  passed (4,068 cycles, no chain failed)
Four-state simulation after reset      passed
Flat timing at SS, setup               -1,644.3 ps (the ``scan_en`` bound)
Flat timing at SS, hold                -73.6 ps
Flat core clock skew at SS             115.6 ps over 64,718 sinks (at most 100)
Boundary paths at SS                   13 misses, worst ``write_inputs`` of
                                       slice 7 at -589.1 ps
Flat timing at FF, setup / hold        -764.7 ps / -76.1 ps
Flat core clock skew at FF             109.8 ps over 64,718 sinks
SLVT share, top                        0.3% (100 of 39,779 cells), passed
Channels between slices                widest 9.72 um (at most 10), passed
IR split, slice plus top               5.82% on the worst rail (at most 3%)
=====================================  ==========================================

The flat skew counts every register and SRAM clock pin of the slices, which
arrive from 695.6 to 790.7 ps, where the flow's figure takes the model's
latest insertion for each slice, so the two differ (115.6 against 69.6 ps).
The ``write_inputs`` misses into slices 3, 5 and 7 come from the inbound
broadcast, whose routes run through the congested gather channel.

The IR split adds the slice's worst rail (0.23%) to the top's, which came
from a ``signoff`` run of the IR check alone with the regenerated source
points. That run read 5.59% on VDD and 3.44% on VSS, both at the top's own cells in
the gather channel (x 347 to 420 um, y about 204 um). That channel lies
between slice rows, where M5 over the slices is the slices' own, so its
cells reach the M8 mesh only through the top's M5 straps inside the
channel. The channel's grid needs its own straps to M8 before the next run.

9 Next steps
============

The gather channel between the right-hand slice rows is where the top now
fails. It holds the router's violations, the worst IR drop, the boundary
misses of the inbound broadcast and the clock slew misses. Its grid needs
straps of its own up to M8, and its cells need room: a lower placement
density or a wider channel within the 10 um limit, and a global route with
an adjustment on M2 to M4 that ends with no overflow before the detailed
route. Repair on the routes can run again now that the tree is balanced on
them. ``scan_en`` needs a buffer tree laid out like a clock trunk to meet
one core period. The via stacks onto the slices raised the grid's own drop
estimate by about 0.6 points, so their row count must be set against IR
drop. The top's views must come from the routed slice, by ``make``, so that
the abstract that signoff compares is the one the layout used.
