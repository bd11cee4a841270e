=====================================================
Slice ECO 1: kit update on the frozen slice of run 30
=====================================================

ECO 1 applies the kit update to the signed-off slice of run 30
(``build/wcb_slice/final.odb``) in ``build/wcb_slice_eco``. The frozen
database holds 2,219 hold buffers that the update bans (2,210
``HB4xp67_ASAP7_75t_L`` and 9 ``HB4xp67_ASAP7_75t_SL`` that the run 30 trim
had moved to SLVT), and no other banned cell. With the updated extraction
rules alone its setup at SS falls from +31.8 to +10.5 ps. The stage is
``flow/eco/slice_eco.tcl`` on the updated Liberty copies (banned cells
``dont_use``), the updated layer RC and the updated extraction rules, run
on four threads or fewer.

1 Replacement rule
==================

No legal cell of x1 drive or more has the delay of ``HB4xp67``, so each one
becomes a chain of three ``BUFx2`` of its own flavour. The first buffer
takes the old cell's name and place (it is two sites narrower), and the
other two are inserted behind it. The FF Liberty gives these delays at 10 ps
input slew:

=========================  ===========  ================  ================
Cell                       Load (fF)    Rise (ps)         Fall (ps)
=========================  ===========  ================  ================
``HB4xp67_ASAP7_75t_L``    0.72 / 1.44  31.6 / 35.1       36.9 / 40.5
``HB4xp67_ASAP7_75t_SL``   0.72 / 1.44  28.2 / 31.1       32.0 / 35.0
``BUFx2_ASAP7_75t_L``      1.44         12.1              12.6
``BUFx2_ASAP7_75t_SL``     1.44         10.8              11.1
=========================  ===========  ================  ================

Three ``BUFx2`` into their own input load (0.60 fF) and the old output load
come to about 35 ps, close to the cell that they replace. Two would leave
a repaired hold path about 12 ps short. At SS the chain is within a few ps
of ``HB4xp67`` as well, so setup moves little.

2 Stage
=======

The parasitics of the frozen routes with the updated rules are read before
the constraints, as in the slice's own repair stages. The replacement, then
repair of slew at SS, setup at SS (25 ps margin) and hold at FF (10 ps
margin, SS loaded beside it) gave:

.. code-block:: text

   eco: 2219 banned hold buffers replaced by chains of 3
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 373 hold buffers.
   eco: 7034 cells added or changed, 9223 nets to reroute

Hold fell to -6.7 ps after the replacement, mostly where two or more
``HB4xp67`` stood in series, since the slow output slew of one made the next
slower than the buffer chain is. The frozen cells were locked during
legalization, so only the 4,815 new and resized cells moved, by 8.1 um on
average and 29.6 um at most (the free sites next to the hold-buffer
clusters are taken). The half-perimeter wire length rose by 18%.

Routing took three attempts. An incremental global route of the changed
nets was stopped after 27 minutes in maze routing on one thread. A new
global route then routed only the 4,812 new nets, because the global router
leaves a net with wires as it is, and it ended with 3,163 overflowed edges
against the old wires. The detailed route of the 9,223 changed nets among
the old wires stopped twice on a pin without access point, each time about
10 minutes into its first pass on three threads, and was stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_order.gen_age_row\[16\].gen_age_pair\[29\].low_first$_SDFFE_PP0P_/SE does not have access point
   eco: attempt 1 stopped on 1 pins without access, rerouting their nets
   [ERROR DRT-1231] Pin u_match.entry_addr\[883\]$_DFF_P_/SE does not have access point
   eco: attempt 2 stopped on 1 pins without access, rerouting their nets

The stage now removes every signal and clock wire and routes the whole
slice again, globally and in detail, as the slice's own fix stage does. It
was run again from the start in that form on four threads. Its global
route of all nets took 24 minutes 53 seconds and still left 11,776
overflowed edges after 50 extra rounds, where run 30's took 15 seconds
and ended clean:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              354851        171910           48.45%             7 /  2 / 3344
   M3              464978        232993           50.11%             1 / 10 / 3839
   M4              374904        147311           39.29%             5 /  1 / 2803
   M5              342651         74596           21.77%             1 /  6 / 1790
   Total          1537384        626810           40.77%            14 / 19 / 11776
   [INFO GRT-0018] Total wirelength: 459198 um

The detailed route started at 20:45 UTC and had not ended when this record
was written.

3 Results
=========

The table compares the frozen database, timed with the updated rules, with
the ECO database. Timing before routing is the flow's own on the frozen
parasitics, with the new nets unannotated.

=====================================  ============  ============
Figure                                 Frozen        ECO
=====================================  ============  ============
Banned buffers below x1                2,219         0 (stage)
Other banned classes                   0             0 (stage)
Cells added                            --            4,812
Cells resized in place                 --            2,219 + 3
Setup at SS, before routing (ps)       +10.5         +26.4
Hold, before routing (ps)              +7.1          +10.0
Global route wire length (um)          334,475       459,198
Global route overflow                  0             11,776
=====================================  ============  ============

The frozen column's global route is run 30's grt stage, before its hold
repair on the routes.

4 Diagnosis
===========

The three-buffer chain needs eight more sites than each ``HB4xp67``. With
the frozen cells locked, the 4,815 moved cells were placed up to 29.6 um
from where they were inserted, which added 18% of half-perimeter wire
length before routing and 37% of global route wire length. A replacement
that needs fewer new sites is the next attempt. Two ``BUFx2_ASAP7_75t_R``
(14.4 to 17.2 ps each at FF into 1.44 to 2.88 fF) need three more sites than one
``HB4xp67``, but the flow keeps RVT out of repair, so that choice needs a
decision on the Vt rule. Removing the banned buffers and repairing hold
again with legal cells, or leaving the frozen cells around the hold
buffers free to move, are the other choices.

5 Not checked
=============

The routed and extracted ECO database, its setup at SS and hold at FF, the
router's violations, ``make check-banned-slice`` on the ECO database, the
frozen check's figures and the sign-off run of
``signoff/wcb_slice_eco.toml`` were not reached when this record was
written. The banned-cell counts above are the stage's own.
