=====================================================
Slice ECO 8: legalization that keeps timed cells
=====================================================

ECO 8 is ``make slice-kit-eco`` on eight threads, at commit 75e6cf9, on the
frozen database of slice run 31. It is the third attempt on run 31, after
ECO 6 (``runs/slice_eco3.rst``) and ECO 7 (``runs/slice_eco4.rst``). Its
databases were kept in the build cache beside ECO 7's; it was judged by the
flow's own reports, and no ``signoff`` run was made on it.

1 Causes in ECO 7
=================

Read at SS on ECO 7's final database and on the frozen one (run 31's final
database), with the updated views:

- The port budgets are set against the register nearest the mean clock
  arrival. ECO 7's placement improvement, which minimizes wire length,
  shortened the clock nets too: the mean arrival of the 7,392 registers
  (midway between early and late) fell from 288.0 ps (frozen routes
  extracted with the updated rules) to 239.3 ps, and the output flops, 4 ps
  below the mean before, stood 5 ps above it. The outputs' required time
  went from 503.1 ps (frozen slice, its own extraction) to 458.0 ps, the
  launch of ``out_mask[22]`` from 287.2 to 267.8 ps.
- ``out_mask[22]`` (+42.7 ps on the frozen slice, -18.8 ps in ECO 7) lost
  the 25 ps above and 36 ps on its data path: its flop drives a wire of
  about 140 um to the port at x = 47.5 um, and the improvement moved the
  inverter 9 um from the flop, so that the flop's weak output drove 5.5 fF
  where it drove 3.0 fF. The improvement took the inverter of
  ``out_mask[27]`` 36 um from its flop, towards the port.
- The fix stage's router violations lay at x = 17.9 to 19.3 um by the lower
  edge, beside the ``wr_addr`` pins, where the improvement had drawn cells
  of the input paths towards their pins.

2 Changes
=========

Both ECO stages legalized with one procedure: the changed cells and the
frozen cells within 5 um of one free, every other frozen cell locked, and
two kinds of frozen cells locked wherever they were: the clock network's
drivers (buffers and clock gates) and the cells on the worst path of
every endpoint within 30 ps of setup at the stage's start (259 cells of 85
endpoints in the ECO stage, 196 of 80 in the fix stage); 1,501 frozen cells
were locked for these reasons in each stage. The placement
improvement was not run.

3 Results
=========

=========================================  ============  ============
Figure                                     ECO 7         ECO 8
=========================================  ============  ============
Frozen cells moved in the ECO stage        24,018        1,581
Largest move in the ECO stage (um)         74.0          15.9
Mean clock arrival at SS, final (ps)       239.3         274.5
Setup / hold after the ECO stage's route   -39.4 / -10.6 -81.0 / -10.1
Router violations, ECO stage / fix stage   0 / 23        0 / 5
Setup, final, after the trim (ps)          -18.8         -128.5
Hold at FF, final (ps)                     +6.4          -8.0
=========================================  ============  ============

The ECO stage routed clean and the fix stage's route ended at 5 M3
markers (x = 23.1 to 26.1 um, y = 4.0 to 7.6 um), and the mean clock
arrival stayed nearer the frozen one, but setup fell far below ECO 7's:

- ``s0_data[65]`` (-81.0 ps at the fix stage's start): the ECO stage's
  legalization took the two buffers that replaced ``hold2969`` 12 um apart
  (one 11.9 um up, one 11.7 um left), and the new hold buffer of the same
  input 12.5 um left, so the input path from ``wr_data[65]`` ran three
  long wires.
- ``out_data[210]`` (-91.1 ps): the ECO stage's legalization took its
  inverter from x = 62.3 to 48.4 um; its path was not within 30 ps of
  setup at the start, so it was not locked.
- ``out_data[77]`` (-128.5 ps, above +10 ps at the fix stage's start): the
  fix stage's legalization took the two buffers between its flop and its
  inverter 11.6 um left and the inverter 7 um up.

The cause common to all three is the density of the pin channels between
the data SRAMs along the bus edge. In the frozen slice their rows are
full to within a few sites, and decaps hold most of the gaps (the ECO
removes them with the fillers). Each replaced ``HB4xp67`` needs three more sites
there, and the legalizer can only push cells 10 to 15 um along the
channel. Locking the clock drivers and the cells of the most critical
paths left the cells of every other path to be pushed further, and a path
with 30 ps of margin loses it to one such move. ECO 7's improvement hid
this by pulling cells back after legalization, at the cost of the clock
and of wire length elsewhere.

4 Conclusion
============

ECO 8 is the third attempt on run 31, and it misses by more than ECO 7,
whose flow ``make slice-kit-eco`` runs again from the commit after 75e6cf9.
ECO 7 keeps the best figure (sign-off: -19.5 ps output setup, 23 router
violations, 8 LVS shorts). A mend needs room in the pin channels, which the
frozen outline and macros do not give: a replacement that needs no more
sites in the channels (one buffer for each banned cell, with hold repaired
only where it falls short), or a new slice run whose channels keep room and
whose trim keeps 25 ps for the update. Neither was run.
