=====================================================================
Top run 37: the first global route without overflow, and a fix stage
=====================================================================

Run 37 is the top flow from synthesis to the fix stage on eight threads, in
``build/wcb_top``, on the views of the slice rebuilt from the committed
flow. Trial 37x, before it, is a diagnostic run on seven threads in
``build/wcb_top_x`` whose slice timing models came from the slice's
global-route database (``SLICE_VIEW_STAGE=grt_ff``), so that the top could
start before the slice was routed; its figures are not the design's. Both
ran on a new machine, with nothing kept from earlier runs.

1 The slice, rebuilt
====================

``make slice`` on eight threads rebuilt slice run 30 from the committed
files. Its trim printed the same line as run 30 (``runs/slice_run30.rst``):

.. code-block:: text

   trim round 1: 10 failing endpoints, 22 cells to SLVT, setup 31.8 ps, hold 8.7 ps

and its fix stage's route ended at 0 violations. The slice's views for the
top were written from that final database and its extraction.

2 Causes
========

2.1 The grid of the incremental global routes
---------------------------------------------

The global router builds its grid when a session first needs it and keeps
it for an incremental route. The global route stage builds it on the route
view of the slice (section 7.7 of the specification), with M6 whole over
the slices and 15% of each layer kept back. The repair stage and the fix
stage are sessions of their own: the repair stage's first call that needed
the grid was its estimate from the guides, made on the slice's own
abstract, which gives M6 half its tracks over each slice, with no layer
kept back; the fix stage's grid was built the same way at its
``-start_incremental``, and counted the routed wires as used tracks. In
run 36 the repair's nets were routed on that grid and the detailed route
began at 66,760 violations (run 34, without the stage: 34,812). On run
34's routed database the fix stage's incremental route stayed in its maze
rounds for 15 to 45 minutes, and ``-infinite_cap`` given at its end did not
help, since the capacities are set when the grid is built.

Both stages now build the grid on the route view: the repair stage with the
global route's 15% (now ``grt_adjustment`` in the settings), the fix stage
with every track counted, since the wires that it counts are laid. The
slices go back to their own abstract after the incremental route.

With the grid on the route view, trial 37x's repair stage ran through
(setup -39.4 ps, hold met) and its detailed route began at 45,381
violations. Run 37's fix stage finished its incremental global route in
about two minutes (section 3).

2.2 The column channel between slices 2 and 3
---------------------------------------------

Trial 37x's global route overflowed by 169. Its congestion report put 143
of its 157 overflow in the column channel's upper half (x = 480 to 520 um,
y = 260 to 300 um). The cells in the channel (x = 497 to 508 um, y = 216 to
312 um) were counted by the driver of their input, traced back through
buffers and inverters:

==============================================  =====
Cells in the column channel                     Count
==============================================  =====
Feed column buffers (by design)                   623
Repair buffers on the outputs of the gather of    388
slices 2, 4 and 6
Repair buffers on the feed                        277
Repair buffers on the outputs of the gather of    224
slices 3, 5 and 7
Other repair buffers                                9
==============================================  =====

The outputs of the right half's gathers ran from the gather channel to
their joins in the release strip without a buffer of their own, and the
electrical repair split them in the only rows beside their path. Run 37
gives them risers as the gather of slices 0 and 1 has: a buffer in the
release strip above each output's driver (616 for each gather), so that
each output rises over its column's upper slice on M7. After run 37's
placement the column channel held no repair buffer of a gather; the 277 on
the feed stay.

3 Results
=========

The figures are the flow's, at SS for setup and at FF for hold.

=========================================  ============  ============
Figure                                     Trial 37x     Run 37
=========================================  ============  ============
Setup after placement and repair (ps)      --            +22.2
Setup after the tree's repair (ps)         --            +2.4
Global-route overflow, 15% kept back       169           0
Setup, global routes, balanced (ps)        -127.3        -124.5
Core skew, hierarchy, SS/FF (ps)           106.4/106.3   73.9/84.9
Setup after the repair stage (ps)          -39.4         -16.8
Hold after the repair stage (ps)           met           +2.3
Cells after the repair stage               50,176        49,188
Router violations after rounds 0 to 4      45,381        39,711
                                           19,944        15,307
                                           17,187        13,545
                                           6,184         3,174
                                           4,261         1,370
Setup on the extraction, before fix (ps)   --            -69.5
Hold on the extraction, before fix (ps)    --            -20.1
Core skew on the extraction, SS/FF (ps)    --            104.4/115.4
=========================================  ============  ============

Trial 37x's placement and tree logs were overwritten when its flow was
started again by mistake after run 37's placement change; its stopped
rerun is not counted. Its global route and repair figures come from their
own logs, kept.

Run 37's route took 45 minutes on eight threads (13 minutes for each of
the first two rounds). Its 1,370 violations lie along the bus edges of the
upper slice row (y = 200 to 240 um): 331 at x = 240 to 280 um and 148 at
160 to 200 um in the hub, beside copies A0 and A1, 325 at x = 560 to 600
um beside copy B1, and 158 at the foot of the column channel. By type: 385
shorts on M2 and M3, 490 end-of-line keep-outs on M2 to M4, and the rest
spacing. No antenna violation.

The two setup misses after the repair stage were scan-in paths of chains 0
and 1, from the ``scan_in`` pins on the lower edge of the right half to
their first flops in the hub (``u_inbound.u_in1_a0.be[0]/SI`` at -16.8 ps,
``u_inbound.skid[143]/SI`` at -6.4 ps), four ``BUFx16f`` over about 450 um
after an input delay of 590 ps. On the extraction they met; the worst
setup path there ran into the release buffer's slot flops
(``u_release.slot0[107]/D``, -69.5 ps).

Fix stage of run 37: 607 nets in the router's violations; repair on the
extracted routes inserted 366 buffers for slew, resized 55 cells for setup
(estimated +16.9 ps, on wire-load estimates for the new nets) and inserted
1,329 hold buffers (hold +10.0 ps estimated); 1,781 cells added or resized
and 12,689 nets to reroute, whose wires were removed while the others
stayed. Its detailed route stopped twice on a pin without access point
(DRT-1231, the scan enable pins of ``u_inbound.u_in1_a0.data[332]`` and
``u_inbound.u_in1_b1.data[432]``, each after about eight minutes of its
first round); each time the pin's net lost its wires and the route began
again. The third attempt read 99,595 violations after its first round and
69,388 after its second, against 39,711 and 15,307 for the whole route of
the route stage, and was stopped with the session. Rerouting a quarter of
the nets among the wires that stay does not converge here, as slice run
26 had shown on the slice (710 violations that later rounds did not
reach, where the whole route left 2); the slice's fix stage therefore
routes every net again. The top's fix stage now does the same; that
version has not yet run. Fewer changed nets would also help: 1,329 of its
1,781 changed cells are hold buffers.

4 Not done
==========

No final database of the top, no sign-off run and no own check on run 37:
its fix stage did not end. The core skew across the hierarchy on the
extraction (104.4 and 115.4 ps) is over the 100 ps target before the fix
stage.
