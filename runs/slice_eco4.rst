=====================================================
Slice ECO 7: legalization that keeps cells together
=====================================================

ECO 7 is ``make slice-kit-eco`` on four threads in ``build/wcb_slice_eco``,
at commit 558316b, on the frozen database of slice run 31, as ECO 6
(``runs/slice_eco3.rst``) with two changes in legalization.

1 Causes in ECO 6
=================

ECO 6 missed output setup by 458.4 ps on ``out_data[209]`` and clock slew
on 20 output flops. Both came from legalization, not from the replacement
itself:

- The ECO stage's legalization, with every cell free to move, took the
  output inverter ``_33895_`` of ``out_data[209]`` from x = 62.4 um, beside
  its flop, to x = 48.5 um.
- The fix stage resized the flop of ``out_data[205]`` to ``SDFHx2`` and
  legalized it with every unchanged cell locked. It found no room beside
  its neighbours and went from y = 5.5 to 16.6 um, and its clock leaf, which
  had spanned y = 1.2 to 6.6 um, then reached 16.6 um (113.7 ps of clock
  slew at TT).

2 Changes
=========

The ECO stage's legalization is now followed by detailed placement
improvement (``improve_placement``), which moves and swaps cells within the
legal rows to take the wire length back down. It moved 24,018 of the frozen
cells, at most 74.0 um, and took the placement's wire length (HPWL) down by
about 13%. The fix stage now legalizes with the changed cells and every cell
within 5 um of one free to move (410 changed cells, 22,787 near them and
9,142 locked). The changed cells then moved at most 11.6 um, all of them
hold buffers, and 1,799 neighbours moved.

The inverter of ``out_data[209]`` now stands at x = 61.5 um, 1 um from its
flop, and the leaf of the output flops spans y = 1.2 to 6.9 um.

3 Results
=========

The table gives the flow's own figures, at SS for setup and FF for hold,
on the extraction with the updated rules.

=========================================  ============  ============
Figure                                     ECO 6         ECO 7
=========================================  ============  ============
Frozen cells moved in the ECO stage        3,065         24,018
Largest move in the ECO stage (um)         15.9          74.0
Setup / hold after the ECO stage's route   -19.0 / -1.2  -39.4 / -10.6
Router violations, ECO stage / fix stage   0 / 0         0 / 23
Setup, final, after the trim (ps)          -455.4        -18.8
Hold at FF, final (ps)                     -19.6         +6.4
=========================================  ============  ============

The improvement is not timing-driven, and the ECO stage's extraction read
worse setup than ECO 6's, led by the ``out_mask`` outputs. After the fix
stage and the trim (148 cells to SLVT), two outputs still miss
(``out_mask[22]`` -18.8 ps, ``out_mask[27]`` -2.6 ps). The fix stage's
route ended its sixteen rounds at 23 violations (9 shorts, end-of-line and
cut spacing on M2 to M4), all but one at x = 17.9 to 19.3 um, y = 0.3 to
2.0 um, by the slice's lower edge, and one M3 spacing marker at (94.5,
83.1 um).

4 Sign-off
==========

The whole ``signoff`` run on ECO 7's final database (five jobs, 23
minutes) ended as below.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed   (8 shorts: wr_addr[1] to wr_addr[5], net1837 to wr_data[80], ...)
   FAIL  electrical   13 of 14 items passed (only the pending row of ECO 6 failed: nothing left under it)
   OPEN  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.019488 ns, u_output.out_mask[22]$_DFF_P_/QN to out_mask[22]; 2 of 640 endpoints miss
   FAIL  clocks       10 of 11 items passed (only the pending row of ECO 6 failed)
   FAIL  routing      4 of 13 items passed  (the fix stage's 23 router violations)
   OPEN  record       17 of 19 items passed (setup and wire length differ from ECO 5's record)
   SIGNOFF FAIL wcb_slice_eco (not signed off): 24 passed; failed: routing, lvs, clocks, electrical; open: slack, record

The electrical and clock checks pass, and their pending rows of ECO 6 are
removed. Hold passes at every corner (+6.4 ps at FF). Frozen, equivalence,
DRC, IR drop, power, gate-level simulation and the bench pass. Routing and
LVS fail on the router's 23 violations by the slice's lower edge, which now
have pending rows, and output setup misses by 19.5 ps on two ``out_mask``
bits.

5 Later
=======

A whole ``signoff`` run on ECO 7's final database with the present pending
rows (six jobs, 28 minutes, signoff 1.6d) ended ``SIGNOFF OPEN
wcb_slice_eco: 26 passed; open: routing, lvs, slack, record``: every failure
lies under a pending row, and electrical, clocks and DRC pass.

The third attempt on run 31, ECO 8 (``runs/slice_eco5.rst``), locked the
clock drivers and the cells of critical paths and dropped the improvement,
and missed by more. ECO 7 stays the flow's result and the best figure; the
causes of its misses are in that record, section 1.
