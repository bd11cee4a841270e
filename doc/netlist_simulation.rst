================================
Analcime-WCB Netlist Simulation
================================

1 Scan shift
============

1.1 Chain trace
---------------

``scripts/scan_shift/trace_chains.py`` reads the gate-level netlist of a
level and follows every scan chain through its connections. For every SI pin
it walks back through buffers, inverters and lockup latches to the QN pin,
``scan_in`` bit or slice ``scan_out`` pin that drives it, and it then walks
each chain forward from its ``scan_in`` bit. Each scan flop adds one to the
chain's length and inverts, as does each inverter on the way, so the chain's
parity is the sum of both. At the top, a chain that enters a slice takes the
length and parity of that slice chain and continues from the ``scan_out`` pin
that the slice trace found, so the mapping of top chains to slice chains is
never assumed.

The trace fails when any of the following is found:

- an SI pin driven by anything other than a chain source, for example logic,
  a tie cell or nothing,
- a chain that stops before a ``scan_out`` bit, or a source that feeds two
  scan inputs,
- a scan flop that is on no chain or is reached twice, or a slice chain that
  is used twice or never,
- ``scan_in[k]`` leading to a ``scan_out`` bit other than bit *k*,
- a chain clocked by two clocks, or by another clock than the chain table of
  the Specification (section 10) gives,
- an SE pin of a scan flop or clock gate, or the ``scan_en`` pin of a slice,
  that is not driven by ``scan_en`` through buffers,
- a flop without scan other than the reset synchronizers,
- a cell with no simulation model.

Clocks are traced from each flop's CLK pin through buffers, inverters and
clock gates to an input port. The trace prints one row per chain with its
length, inverters, lockup latches, parity, clock and end elements, and writes
the chain table that the simulation reads.

1.2 Shift simulation
--------------------

``scripts/scan_shift/scan_shift_tb.sv`` holds ``scan_en`` at 1 and the
resets asserted. At the top it also holds ``test_mode`` at 1, which must keep
the synchronizers released. Both clocks run from one 100 MHz source, and every
other input is 0. The pattern of each chain is random (xorshift32, set by
``+seed``) and as long as the longest chain plus 32 bits. All chains shift
at once for twice the longest chain plus 32 cycles, so the whole pattern
comes back out of the longest chain. ``scan_in`` changes at the falling edge,
and ``scan_out`` is sampled 1 ns before the rising edge. A chain whose pattern
holds only one value fails, because such a pattern shows the parity of a
chain but not its length.

Each ``scan_out`` bit must equal the input of its chain from exactly the
traced length earlier, inverted when the parity is odd. A chain passes with
no mismatch and with at least its length plus 32 bits compared. The run ends
with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. Note that the expected length
and parity come from the trace. The simulation therefore shows that the
traced chains shift through the cells as connected, with their scan enables,
clock gates, clock tree and inversions, while the trace judges the stitching.

The simulation runs in Verilator with ``--timing``. The kit's models build
the sequential cells from UDP tables, which Verilator does not read, so the
flops, latches and clock gates come from the two-state models in
``scripts/scan_shift/seq_cells.v``. The combinational cells are the kit's own
models.

2 Four-state simulation
=======================

2.1 Conditions
--------------

``scripts/four_state/four_state_slice_tb.sv`` and ``four_state_top_tb.sv``
simulate a netlist in Icarus Verilog 13 with the kit's four-state models and
``tb/models/fakeregfile_64x64.sv``. No flop or memory is initialized, so every
state starts unknown. The conditions of each level are listed below.

=================  =====================================  =========================================
Item               Slice                                  Top
=================  =====================================  =========================================
Clocks             ``core_clk`` 1.176 ns                  ``core_clk`` 1.176 ns, ``fabric_clk``
                                                          2.5 ns starting at 0.37 ns
Reset              ``core_rst_n`` low for 4 rising edges  each reset low for 4 rising edges of
                                                          its own clock
Checks begin       at the first rising edge after the     6 rising edges of each clock after its
                   release                                release
Test inputs        ``scan_en`` and ``scan_in`` at 0       ``scan_en``, ``test_mode`` and
                                                          ``scan_in`` at 0
Other inputs       ``wr_merge_en`` = 1,                   ``rel_ready`` = 1, ``ahb_hready`` from
                   ``cfg_merge_timeout`` = 2,             ``ahb_hreadyout``, AHB-Lite idle
                   ``close_valid`` = 0
Traffic            300 idle cycles, 17 writes, 300        300 idle core cycles, 17 writes, 500
                   cycles to drain                        cycles to drain, 9 register reads
=================  =====================================  =========================================

The slice's ``out_pop`` is made as the top's arbiter makes it, from a
registered grant of ``out_count[1] | (out_count[0] & ~grant)``. The burst
holds full-line writes, partial writes that merge to a full mask, a strongly
ordered write behind partial lines of its stream, and partial lines that only
the merge timer closes. At the top the eight full lines go to the eight
slices, and the reads cover the eight ``OCCUPANCY`` registers and
``MERGE_TIMEOUT``.

2.2 Checks
----------

From the start of the checks, the control outputs below must be 0 or 1 at
every rising edge of their clock. Data outputs are judged only while their
qualifier is 1.

=====  ========================================  ====================================================
Level  Control outputs                           Data that must be known
=====  ========================================  ====================================================
Slice  ``wr_ready``, ``out_count``,              ``merge_stream`` while ``merge_valid`` is 1, and
       ``merge_valid``, ``occupancy``            ``out_mask``, ``out_addr``, ``out_stream`` and the
                                                 masked bytes of ``out_data`` while ``out_pop`` is 1
Top    ``in_ready`` and ``rel_valid`` (core),    ``rel_mask``, ``rel_addr`` and the masked bytes of
       ``ahb_hreadyout`` and ``ahb_hresp``       ``rel_data`` while ``rel_valid`` is 1, and
       (fabric)                                  ``ahb_hrdata`` in each read data phase
=====  ========================================  ====================================================

At the top, ``in_ready`` and ``rel_valid`` must also read 0 from the second
core edge of the reset until its release, and ``ahb_hreadyout`` from the
second fabric edge, because the synchronizer outputs gate them. A run also
fails when a write waits 200 cycles for its ready, when no line leaves, when
the slice still holds a line after the drain, or when the top still offers
one. The top run prints the edge after the core release at which
``in_ready`` first read 1. A run ends with ``FOUR STATE PASS`` or
``FOUR STATE FAIL``.

3 Cell models
=============

The kit has Verilog models for its RVT cells only. The LVT and SLVT cells
have the same functions, so ``scripts/sim_checks.mk`` builds both model files
below from the RVT text under each suffix, into ``build/sim_checks/models``.

=================  =================================================================
File               Contents
=================  =================================================================
``kit_cells.v``    All kit models, with a 20 ps delay on flop and latch outputs and
                   without the ``ifnone`` edge paths, which Icarus rejects
``shift_cells.v``  The kit's combinational models without their UDP tables, and the
                   sequential cells of ``seq_cells.v``
=================  =================================================================

The delay lets a flop behind a clock gate or clock buffer sample the old
value of the flops ahead of it, as in silicon. Without it, a flop behind
three clock buffers took the new value of a flop on the clock root in a small
Icarus test. The tracer reads the output pins of every cell from
``kit_cells.v``, so a cell without a model fails both the trace and the
simulations.

4 Running
=========

The targets below are defined in ``scripts/sim_checks.mk``. Each one fails
when its check fails or cannot run, including when a netlist is missing.

======================  ================================================  ================================
Target                  Action                                            Folder
======================  ================================================  ================================
``scan-shift-slice``    trace and shift the slice                         ``build/sim_checks/scan_shift_slice``
``scan-shift-top``      trace and shift the top with the slice netlist    ``build/sim_checks/scan_shift_top``
``four-state-slice``    four-state run of the slice                       ``build/sim_checks/four_state_slice``
``four-state-top``      four-state run of the top with the slice netlist  ``build/sim_checks/four_state_top``
======================  ================================================  ================================

The variables below select the inputs.

====================  =====================================  ================================
Variable              Default                                Use
====================  =====================================  ================================
``SLICE_NETLIST``     ``build/wcb_slice/final.v``            slice netlist, also under the top
``TOP_NETLIST``       ``build/wcb_top/final.v``              top netlist
``SIM_THREADS``       3                                      Verilator build threads
``SIM_SEED``          1                                      shift pattern seed
``UNSCANNED``         ``(^|[.])u_(core|fabric)_reset[.]``    flops allowed without scan
``SLICE_CLOCKS``      ``0-3=core_clk``                       clock of each slice chain
``TOP_CLOCKS``        ``0-31=core_clk,32=fabric_clk``        clock of each top chain
====================  =====================================  ================================

Each folder holds the log of every step (``trace.log``, ``build.log``,
``compile.log``, ``sim.log``) and, for the shift, the chain table
``chains.txt``.

Verilog keeps nets and instances in one name space, and Icarus and Verilator
reject a netlist in which an instance has the name of a net. The clock tree
stage of the top names its pad and tap buffers after their output nets, so
OpenROAD writes such pairs (315 in top run 22). Both scripts therefore copy
a netlist that holds them into the target folder as ``wcb_slice.v`` or
``wcb_top.v``, with ``_cell`` added to each such instance name, and read the
copy. The run prints the number of renamed instances.

5 Runs
======

The first runs used the slice netlist written by the scan stage after
placement (27,434 cells with 7,372 scan flops), a slice netlist written from a
trial clock tree database of that design (28,399 cells), and the netlists of
both levels after synthesis. The routed slice netlist of slice run 22 and the
first top netlist with stitched chains came later. The top netlist was written
with ``write_verilog`` from the clock tree database of top run 22, as the
final stage writes it, and was simulated with slice run 22's routed netlist.
The results are listed below.

+------------------------------------+----------------------+------------------------------------------+--------+
| Netlist                            | Target               | Result                                   | Time   |
+====================================+======================+==========================================+========+
| Slice after scan stitching         | ``scan-shift-slice`` | 4 chains of 1,843 flops, parity 1, and   | 65 s   |
|                                    |                      | 1,875 bits compared on each, pass        |        |
+------------------------------------+----------------------+------------------------------------------+--------+
| Slice after scan stitching         | ``four-state-slice`` | 17 writes, 12 lines, pass                | 18 s   |
+------------------------------------+----------------------+------------------------------------------+--------+
| Slice with a trial clock tree      | ``scan-shift-slice`` | as after scan stitching, pass            | 64 s   |
+------------------------------------+----------------------+------------------------------------------+--------+
| Slice with a trial clock tree      | ``four-state-slice`` | 17 writes, 12 lines, pass                | 21 s   |
+------------------------------------+----------------------+------------------------------------------+--------+
| Slice after synthesis              | ``four-state-slice`` | 17 writes, 12 lines, pass                | 9 s    |
+------------------------------------+----------------------+------------------------------------------+--------+
| Top and slice after synthesis      | ``four-state-top``   | 17 writes, 12 lines, 9 reads,            | 81 s   |
|                                    |                      | ``in_ready`` at 1 five edges after the   |        |
|                                    |                      | release, pass                            |        |
+------------------------------------+----------------------+------------------------------------------+--------+
| Slice run 22, routed               | ``scan-shift-slice`` | 4 chains of 1,848 flops, parity 0, and   | 87 s   |
|                                    |                      | 1,880 bits compared on each, pass        |        |
+------------------------------------+----------------------+------------------------------------------+--------+
| Top run 22 after its clock tree,   | ``scan-shift-top``   | 32 core chains of 2,017 or 2,018 flops   | 452 s  |
| with slice run 22's routed netlist |                      | and the fabric chain of 146, 2,050 to    |        |
|                                    |                      | 3,922 bits compared on each, pass        |        |
+------------------------------------+----------------------+------------------------------------------+--------+
| Top run 22 after its clock tree,   | ``four-state-top``   | 17 writes, 12 lines, 9 reads,            | 234 s  |
| with slice run 22's routed netlist |                      | ``in_ready`` at 1 six edges after the    |        |
|                                    |                      | release, pass                            |        |
+------------------------------------+----------------------+------------------------------------------+--------+

The two earlier ``scan-shift-slice`` runs drove zeros into every chain,
because Verilator 5.046 dropped the writes into the pattern array that the
harness then used. They show the parity of each chain but not its length.
Their traces are not affected, and the array has since been changed
(section 1.2).

The top netlist of run 22 contains the eight ``wcb_slice`` instances as
modules and 50,225 cells of its own, among them 10,243 tap cells, 5,563
scan flops, 82 clock gates and the buffers of the clock tree. Each core chain
passes through exactly one slice chain of 1,848 flops, and no chain holds an
inverter or a lockup latch, so the parity of a chain is 1 when its length is
odd. The 10 flops of the two reset synchronizers are the only flops without
scan. Verilator built the shift harness in 428 s on 3 threads with a peak of
2.8 GB, and the 4,068 shift cycles ran in 1 s. Icarus compiled the four-state
run in 80 s and ran it in 150 s with a peak of 5.4 GB. ``in_ready`` rose six
edges after the core release, as on the RTL (Verification, section 5). The
synthesized top of the earlier row rose one edge sooner.

The routed top will also contain filler and decap cells. To see their cost,
``filler_placement`` with the route stage's fillers was run on a copy of the
same database, with the RVT fillers added because 80 clock gates of the top
are RVT, and it placed 122,626 cells. On that netlist the shift passed in
496 s (build 464 s on 2 threads) and the four-state run passed in 274 s with
a peak of 5.6 GB, both with the results above.

6 Bad inputs
============

Each check was seen to fail on a copy of a netlist with one fault put in by
hand, as listed below. The top faults were put into the netlist of top run 22
after its clock tree, which has the renamed buffers of section 4.

+----------------------------------------------+----------------------+-------------------------------------------+
| Fault                                        | Target               | Result                                    |
+==============================================+======================+===========================================+
| SI nets of flops 100 and 200 of slice chain  | ``scan-shift-slice`` | The trace finds 100 scan flops on no      |
| 0 swapped                                    |                      | chain (a closed loop) and fails.          |
+----------------------------------------------+----------------------+-------------------------------------------+
| SI of flop 500 of slice chain 1 left         | ``scan-shift-slice`` | The trace finds chain 1 stopped, 1,343    |
| unconnected                                  |                      | flops on no chain and ``scan_out[1]``     |
|                                              |                      | unreached, and writes no chain table.     |
+----------------------------------------------+----------------------+-------------------------------------------+
| SE of flop 700 of slice chain 2 tied to 0    | ``scan-shift-slice`` | The trace fails on the SE pin, and the    |
|                                              |                      | shift finds 937 of 1,875 bits wrong on    |
|                                              |                      | ``scan_out[2]``.                          |
+----------------------------------------------+----------------------+-------------------------------------------+
| SE of the clock gate of one chain tied to 0  | ``scan-shift-slice`` | The trace fails on the SE pin, and the    |
| (hand-made slice)                            |                      | shift fails on that chain.                |
+----------------------------------------------+----------------------+-------------------------------------------+
| ``scan_in[5]`` and ``scan_in[32]`` swapped   | ``scan-shift-top``   | The trace fails on both port pairs and    |
| (hand-made top)                              |                      | both clocks.                              |
+----------------------------------------------+----------------------+-------------------------------------------+
| SI nets of flops 50 and 100 of top chain 32  | ``scan-shift-top``   | The trace finds 50 scan flops on no chain |
| swapped                                      |                      | (a closed loop) and fails. The shift      |
|                                              |                      | passes on the 96 flops left in chain 32.  |
+----------------------------------------------+----------------------+-------------------------------------------+
| SE of flop 70 of top chain 32                | ``scan-shift-top``   | The trace fails on the SE pin, and the    |
| (``u_regs.stream_enable[4]``) tied to 0      |                      | shift finds 1,897 of 3,922 bits wrong on  |
|                                              |                      | ``scan_out[32]``.                         |
+----------------------------------------------+----------------------+-------------------------------------------+
| Reset input of the gate that resets          | ``four-state-slice`` | ``wr_ready`` is unknown from the first    |
| ``wr_ready`` cut (slice after synthesis)     |                      | checked edge, and no write is accepted.   |
+----------------------------------------------+----------------------+-------------------------------------------+
| ``core_rst_n`` of ``gen_slice[3].u_slice``   | ``four-state-top``   | ``rel_valid`` is unknown from the first   |
| cut (top after synthesis)                    |                      | checked edge, and 6 of 17 writes are      |
|                                              |                      | accepted.                                 |
+----------------------------------------------+----------------------+-------------------------------------------+
| ``core_rst_n`` of ``gen_slice[3].u_slice``   | ``four-state-top``   | ``rel_valid`` is unknown from the first   |
| cut (top run 22 after its clock tree)        |                      | checked edge, 6 of 17 writes are          |
|                                              |                      | accepted, and no line leaves.             |
+----------------------------------------------+----------------------+-------------------------------------------+

The shift of the slice SE fault was repeated with the changed pattern array
and again found 937 of 1,875 bits wrong. The other slice and hand-made shifts
were run with the zero pattern, and their traces decide them.
