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
its views were made, and the sign-off runs used other job counts (slice
four, ECO six, top ten):

.. code-block:: text

   make -f flow/Makefile NUM_THREADS=8 slice-gds slice-views     # 83 min
   make slice-kit-eco NUM_THREADS=8
   make -f flow/Makefile NUM_THREADS=8 top-gds
   signoff run signoff/wcb_slice.toml --out build/signoff/wcb_slice -j 4
   signoff run signoff/wcb_slice_eco.toml --out build/signoff/wcb_slice_eco -j 6
   signoff run signoff/wcb_top.toml --out build/signoff/wcb_top -j 10
   make scan-shift-slice four-state-slice own-checks-slice slice-eco-checks
   make scan-shift-top four-state-top own-checks-top
   make own-checks

The clone lies where ``signoff`` finds no locked limits beside it, so its
lock check reads not applicable in these runs; the locked limits are
compared in the project's own checkout.

3 Slice
=======

The slice's flow repeated run 31 with the same figures: the same trim rounds (162 and 56
failing endpoints, 196 cells to SLVT, setup 12.1 ps, hold 8.2 ps), 29,195
cells and 564 SLVT cells. Its whole ``signoff`` run (four jobs, 28
minutes) passed as run 31's did, with the record of ``runs/signoff.csv``
matched:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 420 s
   PASS  routing      6 of 6 items passed, 1251 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wcb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A second whole run on the same database from the project's own checkout,
where the locked limits are compared (six jobs, 16 minutes), ended
``SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The project's scan shift, four-state run and
design figures passed on it.

4 Slice ECO
===========

The kit-update ECO repeated ECO 7 with the same figures: ECO stage route 0 violations,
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

5 Top: run 40
=============

The top's flow ran from synthesis to GDS on the views of the clean run's
slice (150 minutes, with the ECO running beside it). It is the first routed top run
with the grid's via stacks from the top's M5 straps to M8 limited to seven
rows of cuts. Its placement passed the constraint check that stopped the
failed run:

.. code-block:: text

   note: 13 endpoints are reached only from asynchronous inputs and timed by their set_max_delay
   check: constraints clean

The table gives the flow's figures at SS, with hold at FF after the clock
tree, beside run 39's.

==========================================  ================  ================
Figure                                      Run 39            Run 40
==========================================  ================  ================
Setup after placement repair (ps)           +26.3             +26.3
Setup / hold after the tree (ps)            -37.1 / -15.6     -66.7 / -21.0
Global-route overflow                       33                0
Setup / hold after the balance (ps)         -165.5 / -20.1    -57.4 / -16.6
Setup / hold after the repair stage (ps)    -80.2 / -7.0      -44.5 / -3.7
Router violations, route stage              988               753
Router violations, fix stage                669               514
Setup / hold after the trim (ps)            -82.9 / -0.6      -53.5 / +6.6
Cells in the final database                 50,420            50,287
==========================================  ================  ================

The fix stage's whole route ended at 514 violations, and sign-off's
routing check reads 468 markers (167 shorts), 423 of them at
y = 208 to 216 um in the gather channel from x = 320 um, where run 39's lay
too.

The whole ``signoff`` run of the top (ten jobs, 34 minutes, DRC included)
ended with every failure under a pending row:

.. code-block:: text

   OPEN  size         1 of 2 items passed   (30,898 cells at synthesis, at most 27,000)
   OPEN  electrical   7 of 13 items passed  (slew: 31 pins at SS, 10 at TT, 7 at FF)
   OPEN  slack        32 of 33 items passed (setup/func/SS: -0.057058 ns, scan_in[0] to u_inbound.skid[112]/SI; 8 of 31580 endpoints miss)
   OPEN  lvs          6 of 7 items passed   (29 shorts)
   OPEN  clocks       14 of 16 items passed (slew at TT: 115.73 ps, u_inbound.u_in1_a1.valid/CLK)
   OPEN  ir           0 of 2 items passed   (VDD 3.0841 % at (339.093, 170.37), VSS 2.7081 % at (506.358, 276.48))
   OPEN  routing      4 of 23 items passed
   OPEN  drc          3 of 5 items passed   (M4.S.2: 10, V4.S.1-2-3: 2)
   OPEN  record       0 of 1 items passed   (no row for wcb_top)
   SIGNOFF OPEN wcb_top (not signed off): 20 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Against run 39: setup is 27.5 ps better (-57.1 ps; the functional misses
are on ``u_release.above_mask``, worst -14.2 ps), hold passes at every
corner (run 39: -0.6 ps), the grid's M6 width rule no longer fails (run
39: M6.W.2, 460 markers) and DRC fails 2 rules where it failed 5. The IR
drop is worse: 3.084% on VDD at the notch's inner corner (run 39: 2.911%)
and 2.708% on VSS (run 39: within 2.5%). The likely cause, not traced in
this run: the seven-row via stacks have fewer cuts, and so more
resistance, between M5 and M8 than whole ones; the
own grid analysis of run 39's placement had estimated 3.04% against 3.01%
for that change, less than the run reads.

The project's own checks on run 40 with slice run 31 (``make
scan-shift-top four-state-top own-checks``): scan shift through all 33
chains, the four-state run, the SLVT share (1.6%, 801 of 50,287 cells) and
the channels (widest 9.72 um) passed; flat timing failed at SS (setup
-936.1 ps; boundary: slice 0's ``out_pop`` -38.5 ps and ``write_ready``
-0.5 ps) and at FF (setup -317.3 ps, hold -8.0 ps on the write inputs of
slices 0 and 7), core skew failed (136.7 ps at SS, 134.5 ps at FF against
100 ps), and the IR split failed (3.308% against 3%). Each of these has
its pending row. ``make own-checks`` ran every one of its checks after the
first failed (``scripts/own_checks.mk`` now runs each check of a group even
when one before it fails); its IR split ran before the top's sign-off
report existed and failed on the missing report, and ran again alone
afterwards.
