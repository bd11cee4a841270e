======================================
M6 capacity over the slices in the top
======================================

The top's global router counts 4 M6 tracks in a 0.57 um gcell over a slice
against about 9 between the slices, and M6 has 2.52 million resources against
4.17 million on M7 at the same pitch (top runs 28 and 29). The cause was
traced on a small case that ``scripts/probe_m6_capacity.sh`` rebuilds. One
slice abstract, written from a copy of the new slice's grid database
(157.896 x 96.12 um), stands on a 200 x 140 um die with the top's tracks,
routing layers (M2 to M7, clock M4 to M7) and ten rip-up rounds, with no
layer adjustment, as in the top. The installed OpenROAD reports version 26Q2
and ran on four threads.

1 Cause
=======

The router halves M6 wherever a block's abstract has an M5 obstruction.
``GlobalRouter::computeObstructionsAdjustments`` in
``src/grt/src/GlobalRouter.cpp`` (The-OpenROAD-Project/OpenROAD, read at
commit 556b0819) collects the obstructions of every CLASS BLOCK master by
layer in ``findInstancesObstructions``. ``adjustTransitionLayers`` then sets
each transition layer to half its capacity (``adjustTileSet``, floor, at least
1) over the gcells that those obstructions cover on the layer below. The
source gives the reason as "reduce the capacity of transition layers in 50% to
have less wires in regions where a fat via is necessary".

``findTransitionLayers`` marks a layer when the pad of its default via is
wider than 0.8 of its track pitch. The default via comes from
``dbBlock::getDefaultVias`` (``src/odb/src/db/dbBlock.cpp``), which takes the
first tech via with the layer as its bottom layer, because the kit's LEF has
no ``OR_DEFAULT`` via. For M6 that is VIA67, whose M6 pad is 54 by 32 nm. The
width is taken along the routing direction (54 nm against the 64 nm pitch,
0.84), so M6 counts as a transition layer, although the pad is 32 nm across
the tracks. Over a slice no via can land on M5, which the abstract blocks
whole, so the halving removes free tracks.

The small case gives the same figures as the top, and the top's grid changes
M6 by 1.5% (538,387 to 530,093 resources):

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   M5         Vertical       469990        469990          0.00%
   M6         Horizontal     538387        538387          0.00%
   M7         Vertical       762500        762500          0.00%
   capacity per gcell, mean min median max
   layer  over the slice         outside it
   M5      0.08   0   0  12      11.88  11  12  12
   M6      4.05   4   4   9       8.90   8   9   9
   M7      8.91   8   9   9       8.91   8   9   9

The gcells over the slice that keep 9 lie in the last gcell column and row
that the M5 obstruction reaches, which the loop in ``adjustTransitionLayers``
leaves out, and in the strip of the outline beyond the obstruction. With the
same rectangle as a routing blockage of the top instead of an obstruction of
the abstract, M5 stays closed and M6 keeps 8.90 per gcell over the slice.

2 Detailed route
================

The detailed router uses the tracks that the global router halves. In the
small case 48 nets cross the slice on 48 adjacent M6 tracks (3.0 um, more
than twice the halved capacity of that height), and 48 more connect 24 M3
and 24 M5 pins of the slice's bus edge to die pins. With the abstract as
written, the guides spread the crossing nets over more M6 rows through M7,
and the detailed router follows them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   crossing nets: 7 of 48 straight on M6, 264 vias
   slice pin nets: 48 of 48 routed

With the M5 blockage every crossing net is one straight M6 wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   crossing nets: 48 of 48 straight on M6, 0 vias
   slice pin nets: 48 of 48 routed

3 Proposed change
=================

The top's copy of the slice abstract loses its M5 obstruction, and the top's
floorplan blocks M5 over the same rectangle of every slice with a routing
blockage, as it already does in the notch. ``flow/top/slice_views.tcl`` would
write that copy beside the hand-off abstract, which keeps its M5 obstruction,
and ``flow/top/floorplan.tcl`` would place the blockage through each slice's
orientation (MX for slices 4 to 7). The detailed router sees the same closed
M5 either way, and the power grid's via stacks onto the slices' M5 straps are
built as before (988 in the small case with either form).

The table gives the small case before and after. Capacity is the mean per
0.57 um gcell over the slice (one gcell in from its edges) and outside it.

=================================  ========  ========  ========  ===========  ============  ==========
Case                               M6 over   M6        M5 over   M6           Straight      Violations
                                   slice     outside   slice     resources    crossings
=================================  ========  ========  ========  ===========  ============  ==========
Abstract as in the top             4.05      8.90      0.08      538,387      7 of 48       0
Same, with the top's grid          3.98      8.76      0.08      530,093      7 of 48       0
Abstract without bloating          8.19      8.90      8.62      731,252      --            --
M5 as a blockage of the top        8.90      8.90      0.09      763,612      48 of 48      0
Same, with the top's grid          8.84      8.76      0.09      755,318      48 of 48      0
=================================  ========  ========  ========  ===========  ============  ==========

The abstract without bloating restores most of M6 but opens M5 over the slice
to the top, so it was not taken. Two other trials failed. An M6 layer
adjustment of -1.0 with region adjustments of 0.5 outside the slice left 18
tracks in the slice's last gcell column and row, and set die-edge gcells to a
wrapped capacity (245 warnings). With the CUGR router (``-use_cugr``) the
gcell grid showed 8.90 over the slice, but a net was left without guides.

.. code-block:: text

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65532
   [ERROR GRT-0076] Net edge_m5_23 does not have route guides.

4 Route view
============

The change as made differs from section 3 in one point. Sign-off's macro
check compares the slice LEF in the database with the one that the layout was
made with, so every database of the top keeps wcb_slice with its M5
obstruction. The eight slices are swapped to wcb_slice_route, the same
abstract without that obstruction, for each full global route and back
before anything else runs. These are the estimating routes of the clock
stage and the first route of the global-route stage. The floorplan stage
places a routing obstruction of the top over the M5 rectangle of every slice,
through the slice's orientation, and it stays to the end.
``flow/top/slice_views.tcl`` writes the route LEF and the rectangle beside
the abstract, and ``flow/top/route_view.tcl`` holds the procedures.

Three details were read in the source (``src/grt`` at the commit named above,
``src/dbSta`` and ``src/est`` at the versions the search index holds) and
tried on the installed build:

* ``dbInst::swapMaster`` calls ``dbStaCbk::inDbInstSwapMasterBefore``, which
  compares the two masters' Liberty cells with ``sta::equivCellsArcs``. With a
  route master that has no Liberty cell, the installed build stopped there on
  signal 11. The route master is therefore given the slice's timing model
  under its own name, from a run-time copy of each corner's file. The cells
  are then equivalent, the timer takes ``replaceEquivCellBefore`` and
  ``replaceEquivCellAfter``, and timing on the route view is the slice's.
  The global router, which can read net slacks when timing is loaded,
  therefore sees the slice's timing too.
* ``est::OdbCallBack::inDbInstSwapMasterAfter`` marks the parasitics of every
  net on a swapped slice invalid. A full estimate on the routes leaves that
  mark. ``IncrementalParasiticsGuard`` then stops the next repair with
  EST-0104 (inconsistent parasitics state) in one stored version and only
  warns in a later one. The installed build stopped, in a trial session.
  Every swap back is followed by ``estimate_parasitics -placement``, which
  clears the mark.
* The router's own callback, ``GRouteDbCbk``, marks a swapped instance's nets
  dirty in ``inDbInstSwapMasterAfter``, but it is registered only from
  ``GlobalRouter::startIncremental`` to ``endIncremental`` and inside a repair
  (``IncrementalGRoute``). ``startIncremental`` builds the grid again only
  when the router holds none or nets have detailed routes, and
  ``updateDirtyRoutes`` only when it holds none. A swap back outside those
  sessions marks nothing dirty, and the later incremental sessions and
  repairs keep the grid of the swapped route.

The probe's swap cases (``PROBE_M5=swap``) run with the slice's SS timing
model, swap around every global route, and detail-route with wcb_slice back in
place. The table adds them to the figures of section 3.

=================================  ========  ========  ========  ===========  ============  ==========
Case                               M6 over   M6        M5 over   M6           Straight      Violations
                                   slice     outside   slice     resources    crossings
=================================  ========  ========  ========  ===========  ============  ==========
Abstract as in the top             4.05      8.90      0.08      538,387      7 of 48       0
M5 as a blockage of the top        8.90      8.90      0.09      763,612      48 of 48      0
Route view and blockage            8.90      8.90      0.09      763,612      48 of 48      0
Same, with the top's grid          8.84      8.76      0.09      755,318      48 of 48      0
=================================  ========  ========  ========  ===========  ============  ==========

The swap cases also route all 48 slice pin nets, and their other figures
match the blockage cases. These lines come from their logs:

.. code-block:: text

   1 slices on wcb_slice_route
   1 slices on wcb_slice
   worst slack (ns): before -0.1967, on the route view -0.1967, after -0.1967
   slice master at detailed routing: wcb_slice
   [INFO DRT-0199]   Number of violations = 0.
   crossing nets: 48 of 48 straight on M6, 0 vias
   M6 tracks left at the slice centre: 9 after the route, 9 after an incremental session
   repair after the swap back: started and finished

In a trial session, a full route on wcb_slice after the same steps left 4
tracks at that gcell. The floorplan stage was also tried on a trial synthesis
of the top. The eight obstructions landed inside their slices, MX ones flush
with the slice's upper edge, and every slice pin matched the transform. Worst
setup slack over SS and FF, with the cells unplaced, was 171.5 ps before,
during and after the swap, and a repair then ran. Wrong inputs stop the
procedures: a route LEF of another size (FLW-0128), a slice without its
obstruction (FLW-0127), a rectangle that differs from the master's
(FLW-0133), an abstract with several M5 rectangles (FLW-0121) and a model
file that is not the library it names (FLW-0130). The probe stops on FLW-0102
or FLW-0103 when the grid or the worst slack moves, and both were seen on
copies changed to move them.

5 Not run or not checked
========================

No top run was made with the route view, so the top's M6 resources and
overflow after it are not known. The clock and global-route stages were
checked for Tcl syntax only, and their swaps ran in the probe and in trial
sessions, not on a placed top. The placement stage's routability loop runs
on its own congestion estimate without the swap and was not looked at.
Sign-off's routing check was not run on a design with the obstruction of the
top over a slice's M5 pins. The trial sessions that showed the crash,
EST-0104 and the grid after a full route are not part of the repository. The
source was read as stated, not from the installed build, whose version of
each file is not known.

The small case places one slice in R0 only. Its abstract comes from the
slice's grid database, not from a routed slice, and its detailed route covers
96 nets and 48 of the 1,288 slice pins. Which other layers the rule marks was
not checked, because M2 to M5 are closed over the slices anyway. The probe
takes about five minutes (``PROBE_SLICE_DB`` names the slice database and
``PROBE_SLICE_LIB`` its SS timing model) and writes its summary to
``build/m6_probe/summary.txt``.
