===================================================
Top runs 23 and 24: global route and first routing
===================================================

Run 24 is the top flow from synthesis through global routing, built by
``make top-gds`` in ``build/wcb_top`` on four threads with the views of
slice run 22 (commits 6b6a55b to 3ccf6a0, which changed only the stages
after the clock tree once it had started). Run 23 took the clock tree
database of run 22 through global and detailed routing by hand, in
``build/wcb_top23``, because the clock stage of run 24 was still two hours
from routing. Both used the functional constraints with ``scan_en`` as an
asynchronous input.

1 Scan enable in functional mode
================================

In run 22 the input delay of ``scan_en`` counted from the register nearest
the mean core arrival, about 805 ps at SS, and its bound of one core period
into the fabric domain was missed by 739 ps before any wire. ``scan_en`` now
has no input delay in functional mode. It is bounded to one core period
from the port with ``set_max_delay -ignore_clock_latency`` and has no hold
check, as the raw resets are. The shift constraints hold it at 1, as before.
``signoff run --early`` on run 22's clock tree database passed every item
with it:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, scan_en

The flow's own constraint check had counted the 5,645 test enables that only
``scan_en`` reaches as unconstrained endpoints. It now accepts an endpoint
whose fan-in starts only at the asynchronous inputs that the settings list,
and still fails with ``scan_en`` left off the list (5,646 gaps).

The bound now covers every scan flop and clock gate, not only the fabric
domain's. Repair at placement and on the clock stage's estimate shortened
the enable's tree from 2.4 ns to 1.40 ns, still 270 ps over the bound.

2 Global route
==============

The router's rip-up rounds took three to eight minutes each on one thread.
Twenty rounds on run 22's tree took 97 minutes and left 1,099 overflow, and
ten took 26 minutes and left 1,880. Most of what is left is on M6 over the
slices, as in run 21.

.. code-block:: text

   run 23b  M6  2439403  414924  17.01%  4 / 0 / 1580
            Total 13540808  2888673  21.33%  10 / 7 / 1880
   run 24   M6  2432079  424155  17.44%  4 / 0 / 2121
            Total 13478541  2857412  21.20%  10 / 11 / 2574

On the routes the core skew across the hierarchy rose well above the clock
stage's figure, which comes from three rip-up rounds. Run 22's tree read
101 ps on its stage's estimate and 332 to 363 ps on the routes, with the
top's own flops alone spread over 162 to 189 ps. Run 24's tree, rebuilt on
the run's own placement, read 94.9 ps and then 182.2 ps. The taps and
trunks are padded against each other on the estimate, and the detours that
the rip-up rounds give some clock nets are not in it.

The table gives each run's figures at SS with hold at FF.
Figures after the clock tree are on global-route parasitics.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 23      Run 23b     Run 24      Run 24
=================================  ==========  ==========  ==========  ==========
Stage                              grt, 20     grt, 10     cts         grt, 10
Core skew across hierarchy (ps)    363.3       332.1       94.9        182.2
Core-domain setup (ps)             -561.3      --          --          -171.4
``scan_en`` bound (ps)             -1,494.0    -1,494.2    -269.2      -270.5
Hold at FF (ps)                    -190.3      -202.9      -26.3       -90.6
Overflow                           1,099       1,880       --          2,574
Cells                              39,974      39,974      39,759      39,759
=================================  ==========  ==========  ==========  ==========

Run 24 placed 35,820 cells without taps, at -13.1 ps setup and +8.5 ps hold
with ideal clocks, and its clock stage added 1,820 hold buffers.

Repair on the routes of run 23 had reported no progress in its first
electrical pass after ten minutes, against a -1.5 ns bound and 363 ps of
skew, and was stopped. The first routed pass leaves it out (``repair_on_routes``), since
repair against that tree is wasted until the tree is balanced on route
parasitics.

3 Detailed route
================

Run 23b routes the global route of run 22's tree, ten rounds and no repair,
with six router rounds on eight threads. The table gives the router's count
after each round and the round's time. The slice, on the same machine,
started from 22,717 violations and its rounds took 15 minutes or less.

=====  ==========  ============
Round  Violations  Time (min)
=====  ==========  ============
0      61,804      40
1      41,620      48
2      40,714      30
3      30,602      64
4      28,139      55
5      27,082      62
=====  ==========  ============

The router ended its six rounds at 27,082 violations. Its database was
still being written, with filler, when this record was written, so the top
has no routed database, extraction or GDS yet. The counts fall slowly, and at this rate the
top will not route clean in a handful of rounds. The violations were not
yet read by type or place, since the router writes its report only at the
end.

4 Not run or not checked
========================

Run 24 was stopped after its global route stage, because its detailed route
on the four threads of the top's make would have ended after the session.
Run 23b's detailed route had not ended when this record was written, so its
extraction, stream, whole ``signoff`` run, flat timing across the hierarchy,
IR split and netlist simulations did not run either.

5 Next steps
============

The tree must be balanced on route parasitics. The trunks and the nets from
the taps should be routed before the signal nets, on M6 and M7 with a
non-default rule, so that the rip-up rounds cannot lengthen them, and the
padding set again from those routes. The ``scan_en`` tree needs a structure
of its own, like a clock trunk, since buffering by repair left it 270 ps
over its bound. M6 over the slices holds most of the overflow, where the
router halves the layer above the abstract's M5 obstruction. The detailed
router's violations must be read by type and place before the next route,
and that route should start from a global route with no overflow.
