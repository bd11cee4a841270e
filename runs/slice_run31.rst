=====================================================
Slice run 31: every entry holds a line
=====================================================

Run 31 is the whole slice flow in ``build/wcb_slice``, from synthesis to
GDS on eight threads (about 90 minutes), at commit d09b5a6. The only change
from run 30 is the slice's ready threshold: ``wr_ready`` now falls, and the
oldest open line closes, when one entry or none is free (``READY_THRESHOLD``
= 1, the one write that can still reach S0), where it fell at three. A slice
now fills all 33 entries, where at most 31 held a line, and the testbench's
``slices`` run requires ``OCCUPANCY`` = 33 in every slice behind a stopped
release port (it read 31 on the RTL of run 30). Floorplan, constraints and
flow settings are those of run 30.

1 Results
=========

The table gives the flow's own figures at SS, with hold at FF in the final
stage.

=====================================  ============  ============
Figure                                 Run 30        Run 31
=====================================  ============  ============
Synthesized cells (sign-off)           25,923        25,808
Setup after the tree's repair (ps)     -5.1          +1.1
Setup on global routes, repaired (ps)  +3.3          -1.7
Setup after repair at SS (ps)          --            +24.0
Router violations, route stage         0             5
Hold buffers in the fix stage          136           38
Router violations, fix stage           0             0
Setup, extracted, before the trim (ps) --            -2.8
Setup, final, after the trim (ps)      +31.8         +12.1
Hold at FF, final (ps)                 +8.7          +8.2
Cells                                  28,993        29,195
SLVT cells                             427           564
Utilization (own check)                51.98%        52.14%
=====================================  ============  ============

The fix stage routed all 30,310 nets again on their guides and ended at 0
violations. The trim could not reach its 30 ps goal, because the paths left
are the SRAM read paths to ``out_data``, which no threshold swap shortens:

.. code-block:: text

   trim round 1: 162 failing endpoints, 196 cells to SLVT, setup 12.1 ps, hold 8.2 ps
   trim round 2: 56 failing endpoints, 0 cells to SLVT, setup 12.1 ps, hold 8.2 ps
   out_data[425] (output)                503.13  491.01   12.12 (MET)

The slice therefore keeps 12 ps of setup for the kit update, not the 25 ps
that closure aims for. On run 30 the update cost 21.3 ps, so the kit-update
ECO has to recover about 10 ps by its own repair.

2 Sign-off
==========

The whole ``signoff`` run of the final database (three jobs) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 506 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=25808 die_area_um2=15177 core_area_um2=14674 cell_area_um2=5309.7 ... setup_slack_ns=0.01163 hold_slack_ns=0.008516
   SIGNOFF PASS wcb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A later whole run on the same database (five jobs, signoff 1.6d) passed
the same way, 29 checks. A second whole run with ``--record`` passed the same way and wrote these
figures into ``runs/signoff.csv``. The run's other figures: mutants 93.3% of the slice's draw (control logic
100%), lines and branches 100%, IR drop 0.22% (estimate, typical SRAM
view and 2.5 mW a macro), core skew 96.6 ps, port skew 62.4 ps. The project's
own checks passed on the same database: utilization 52.14%, SLVT share
1.9% (564 of 29,195 cells), scan shift through the four chains (1,880 bits
compared on chain 3, no mismatch) and the four-state run after reset.
