=====================================================
Clean checkout: the steps of ``make signoff``
=====================================================

This record gives the steps of ``make signoff`` run from a clean clone of
commit daa48f0, on a machine with an empty build cache, into the clone's
own ``build/`` folder, on eight threads.

1 The failure it mends
======================

At commit e58024a, ``make signoff`` from a clean checkout stopped in the
top's placement:

.. code-block:: text

   [ERROR FLW-0044] 88 constraint gaps, first:
   make[1]: *** [flow/top/top.mk:135: build/wcb_top/place.odb] Error 1

and ran no sign-off at all, because the flow's make run came before the
steps that go on past a failure.

The list of the slice's views was fixed when make read its files, and held
the slice's timing models only if the slice's placement database already
existed then. In a clean checkout it did not, so ``slice-views`` wrote the
abstract and the route view only, the top read no timing model of the
slice, the paths into and out of the slices had no arcs, and the
placement's constraint check stopped on the endpoints that this left
unconstrained. Runs in a kept build folder never saw it, because the
slice's databases were there when make started. A dry run in a clean
clone shows it:

.. code-block:: text

   make -n -f flow/Makefile slice-gds slice-views
   at e58024a:  VIEW=lef
   at daa48f0:  VIEW=lef, VIEW=lib VIEW_CORNER=SS, VIEW=lib VIEW_CORNER=TT, VIEW=lib VIEW_CORNER=FF

Commit daa48f0 names the three timing models among the views always, makes
every top stage from the floorplan on need the models it reads (so ``make
top`` makes them too), and has ``make signoff`` make the slice and its
views in a make run of their own, then the slice's ECO and the top, each in
its own run, and go on to every sign-off run and own check when a step
fails.

2 Runs
======

The steps ran as ``make signoff`` gives them, except that the slice's
ECO, the top and the slice's sign-off ran side by side once the slice and
its views were made, and the sign-off runs used fewer jobs (slice four,
ECO six):

.. code-block:: text

   make -f flow/Makefile NUM_THREADS=8 slice-gds slice-views     # 83 min
   make slice-kit-eco NUM_THREADS=8
   make -f flow/Makefile NUM_THREADS=8 top-gds
   signoff run signoff/wcb_slice.toml --out build/signoff/wcb_slice -j 4
   signoff run signoff/wcb_slice_eco.toml --out build/signoff/wcb_slice_eco -j 6
   make scan-shift-slice four-state-slice own-checks-slice slice-eco-checks

The clone lies where ``signoff`` finds no locked limits beside it, so its
lock check reads not applicable in these runs; the locked limits are
compared in the project's own checkout.

3 Slice
=======

The slice's flow repeated run 31 exactly: the same trim rounds (162 and 56
failing endpoints, 196 cells to SLVT, setup 12.1 ps, hold 8.2 ps), 29,195
cells and 564 SLVT cells. Its whole ``signoff`` run (four jobs, 28
minutes) passed as run 31's did, with the record of ``runs/signoff.csv``
matched:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 420 s
   PASS  routing      6 of 6 items passed, 1251 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wcb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's scan shift, four-state run and design figures passed on it.

4 Slice ECO
===========

The kit-update ECO repeated ECO 7 exactly: ECO stage route 0 violations,
fix stage route 23 violations. Its whole ``signoff`` run (six jobs, 19
minutes) ended as ECO 7's did, with every failure under a pending row:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed    (8 shorts by the slice's lower edge)
   OPEN  slack        35 of 36 items passed  (output_setup/func/SS: -0.019488 ns, out_mask[22]; 2 of 640 endpoints miss)
   OPEN  routing      4 of 13 items passed   (the fix stage's 23 router violations)
   OPEN  record       17 of 19 items passed  (setup and wire length differ from ECO 5's record)
   SIGNOFF OPEN wcb_slice_eco (not signed off): 25 passed; open: routing, lvs, slack, record; not applicable: lock, antenna, rebuilt, levels, faults

Of the project's own checks on the ECO database (``make
slice-eco-checks``), the banned-cell check, scan shift and four-state run
passed, and utilization failed at 53.25% against 52 +/- 1%, so the target
failed, as its pending row states.
