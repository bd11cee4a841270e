=====================================================
Slice ECO 6: kit update on the frozen slice of run 31
=====================================================

ECO 6 is ``make slice-kit-eco`` on four threads in ``build/wcb_slice_eco``,
unchanged from ECO 5 (``runs/slice_eco2.rst``), on the frozen database of
slice run 31 (``runs/slice_run31.rst``), which kept 12 ps of setup for the
update where run 30 kept 32.

1 Results
=========

The table gives the flow's own figures, at SS for setup and FF for hold,
on the extraction with the updated rules.

=========================================  ============  ============
Figure                                     ECO 5         ECO 6
=========================================  ============  ============
Frozen slice                               run 30        run 31
Banned ``HB4xp67`` replaced                2,219         2,316
Frozen cells moved by legalization         2,983         3,065
Hold buffers, ECO stage / fix stage        --            419 / 118
Router violations, ECO stage / fix stage   0 / 0         0 / 0
Setup after the ECO stage's route (ps)     --            -19.0
Setup, final, after the trim (ps)          +6.9          -455.4
Hold at FF, final (ps)                     +7.3          -19.6
=========================================  ============  ============

The trim found 83 failing endpoints and could not move the worst ones:

.. code-block:: text

   out_data[209] (output)                507.67  963.09 -455.42 (VIOLATED)
   out_data[210] (output)                507.67  726.82 -219.14 (VIOLATED)
   out_data[193] (output)                507.67  582.61  -74.94 (VIOLATED)

On ``out_data[209]`` the flop's QN drives 36.8 fF at a slew of 484 ps, and
its output inverter (``_33895_``, a frozen cell that the trim of run 31 had
made SLVT) drives 33.5 fF at 531 ps: the inverter stands at x = 46.5 um,
18 um from its flop (x = 64.7 um) and from the pin (x = 62.6 um). The
legalization after the replacement moved frozen cells by up to 15.9 um.
The fix stage repairs only the slew that it sees before its own
legalization and route (``fix: no slew violator left before
legalization``), so the long wires that its whole route then laid were not
repaired. The worst hold path is a scan input at FF
(``u_merge.s1_be[25]`` to ``u_output.out_data[195]/SI``, -19.6 ps).

2 Second pass of the fix stage
==============================

The fix stage was run again on the final database of ECO 6 (in
``build/wcb_slice_eco_pass2``). It first stopped because the slew violators
were named with unescaped bus indices and were not found as instance pins
(``FLW-0090``); ``flow/eco/slice_fix.tcl`` now looks them up with the
escaped name too. The second attempt buffered three nets (``_03003_``,
``_03004_``, ``net4127``) and then stopped in detailed placement
(``DPL-0036``), since the new cells beside the ``out_data`` flops found no
room with every other cell locked. No further attempt was made in this
session.

3 Sign-off
==========

See the end of this record for the ``signoff`` run on ECO 6's final
database.

The ``signoff`` run on ECO 6's final database (two jobs): frozen, LVS,
equivalence, macros, grid, structure, size, placement, parasitics, corners
and routing passed; slack and electrical failed on the nets above:

.. code-block:: text

   FAIL  slack        28 of 36 items passed
         fail output_setup/func/SS: -0.45842 ns (at least 0), u_output.out_data[209]$_DFF_P_/QN to out_data[209]; 16 of 640 endpoints miss
         fail setup/func/SS: -0.057529 ns (at least 0), wr_data[203] to s0_data[203]$_DFF_P_/D; 1 of 16297 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 16 pins over; worst _33895_/A 0.568 ns (at most 0.3), out_data[209] 0.549 ns (at most 0.3)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 113.66 ps (at most 60), u_output.out_data[207]$_DFF_P_/CLK; 20 of 7392 pins over

Power, IR drop, coverage, bench, exceptions, constraints and SDC passed as
well.
