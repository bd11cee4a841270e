==============================
Analcime-WCB Integration Notes
==============================

1 Block
=======

Analcime-WCB is delivered as one hard block for each x16 root port. Its
outline is a 673.92 by 336.96 um rectangle with the lower-left quarter (336.96
by 168.48 um) removed for the transaction-layer neighbour. The block contains
eight placements of the hardened slice ``wcb_slice`` and the top level
``wcb_top``. Both levels are to be closed at 850 MHz to the targets of the
Analcime-WCB Specification, then taken through the kit update by ECO as
``wcb_slice_eco`` and ``wcb_top_eco``. The views handed over are those of the
post-ECO levels, with the signed-off state before the ECO beside them. The
sign-off state of each level and the measured figures are recorded in the
README's table and in runs/: the top level is not yet routed, so its views and
its ECO do not exist yet.

2 Hand-off views
================

``make handoff`` gathers the views below into ``build/handoff``, one folder
for each state: ``wcb_slice`` (signed off), ``wcb_slice_eco`` (after the kit
update; its LEF and Liberty are written from its own database on the updated
kit) and ``wcb_top``. A missing view stops the target. The slice's folders
are built now; ``wcb_top`` needs the top's final database and stops with
"no build/wcb_top/final.gds" until the top is routed, and ``wcb_top_eco``
has no stage yet. The table gives the views of each level.

=======  ==================================  =============================
View     ``wcb_top``                         ``wcb_slice``
=======  ==================================  =============================
GDS      whole block, slices included        one slice
LEF      not built by ``make handoff``       slice abstract
Liberty  not built by ``make handoff``       timing model at SS, TT and FF
Netlist  Verilog with scan, slices as cells  Verilog with scan
SPEF     one file per corner                 one file per corner
SDC      ``func`` and ``shift``              ``func`` and ``shift``
=======  ==================================  =============================

A note of the ECO's changes comes with the views (the ECO note in doc/). It
lists the kit update (banned cells and wire capacitance), the instances
replaced or added at each level, and the timing before and after.

The SRAM macro (``fakeregfile_64x64``) comes from the ASAP7 platform and is
not part of the hand-off. Its Liberty is typical only, so every figure that
rests on it is derated by 10% and is marked as an estimate.

3 Clocks and resets
===================

The chip must provide the clocks and resets below.

==================  ========================================================
Port                Requirement
==================  ========================================================
``core_clk``        850 MHz in function, 100 MHz in shift
``fabric_clk``      400 MHz in function, asynchronous to ``core_clk``,
                    100 MHz in shift
``core_rst_n``      active low, may be asserted at any time for any length
``fabric_rst_n``    active low, independent of ``core_rst_n``
``scan_en``         0 in function
``test_mode``       0 in function, 1 during scan test
==================  ========================================================

A reset pulse may be shorter than a clock cycle, and each clock must run for
at least six rising edges after its reset is asserted. Either reset may be
asserted alone, and the effect on the other domain is given in the Interface,
section 7. ``in_ready`` and ``rel_valid`` fall just after the first
``core_clk`` rising edge that follows the assertion of ``core_rst_n``, and
``ahb_hreadyout`` just after the first ``fabric_clk`` rising edge that
follows the assertion of ``fabric_rst_n``.

The bus HREADY, which this slave receives on ``ahb_hready``, must be 0 while
``ahb_hreadyout`` is 0 (for example with ``ahb_hreadyout`` ANDed into it), so
the transfers of every slave on the bus wait during a fabric reset of this
block.

4 Port budgets
==============

The chip is given the budgets below outside the block. Each budget counts
from the mean clock arrival at the block's port registers and applies in both
directions.

==============================================  ==============  ========  ======  ====
Ports                                           Clock           Function  Shift   Load
==============================================  ==============  ========  ======  ====
``in_`` (link controller adjacent)              ``core_clk``    470 ps    3.0 ns  4 fF
``rel_`` (mesh stop farther away)               ``core_clk``    640 ps    3.0 ns  8 fF
``ahb_``                                        ``fabric_clk``  1.1 ns    3.0 ns  8 fF
``scan_``, ``test_mode``                        both            590 ps    3.0 ns  8 fF
==============================================  ==============  ========  ======  ====

Every input is assumed to be driven by BUFx4_ASAP7_75t_R. The handshake
signals in the opposite direction (``in_ready``, ``rel_ready``) take the
budget of their interface. The resets are asynchronous inputs and have no
budget. Inside the block their paths are bounded by one core period
(Specification, section 9). In function ``scan_en`` is treated the same
way, since it must stay at 0 there: it has no budget, and its paths to the
scan flops and clock gates of both domains are bounded by one core period.
In shift it is held at 1.

5 Strongly ordered writes
=========================

A strongly ordered write whose stream still has earlier writes in another
slice waits at the inbound port until those writes have been granted to the
release port. While it waits, the inbound port takes no write of any of the
32 streams, because the requirements place the hold on the write in the top.

A strongly ordered write that follows another one of its stream in a
different slice waits for that write's line to be granted, and enters IN1
about seven cycles after the first write did. A single stream of strongly
ordered writes that changes slices therefore gets about one write in seven
cycles. The estimates below are to be replaced by the testbench's measured
figures, which are recorded in the README's table.

+----------------------------+------------------------+--------------------------------+
| Traffic                    | Estimate or goal,      | Testbench figure               |
|                            | writes per 1,000       |                                |
|                            | cycles                 |                                |
+============================+========================+================================+
| relaxed writes only        | at least 950 (goal)    | ``relaxed_writes_per_kcycle``  |
| (workload)                 |                        |                                |
+----------------------------+------------------------+--------------------------------+
| data then flag, with short | about 400 (estimate)   | ``flagged_writes_per_kcycle``  |
| messages                   |                        |                                |
+----------------------------+------------------------+--------------------------------+
| one stream, strongly       | about 143 (estimate)   | ``strong_writes_per_kcycle``   |
| ordered, changing slices   |                        |                                |
+----------------------------+------------------------+--------------------------------+

The link side keeps full throughput only when strongly ordered writes are
rare or stay in one slice. A device that marks its payload relaxed and only
its flag strongly ordered costs one wait per message, not one per write.

6 Placement
===========

6.1 Outline and neighbour
-------------------------

The notch is outside the block and belongs to the transaction-layer
neighbour. The inbound port faces it. ``in_data``, ``in_be`` and ``in_addr``
sit on the notch's horizontal inner edge, with ``in_addr`` next to the inner
corner, and ``in_stream``, ``in_relaxed``, ``in_valid``, ``in_ready``,
``core_clk`` and ``core_rst_n`` on its vertical inner edge within 5 um of the
corner. The 470 ps inbound budget
assumes that the neighbour's port registers sit next to these edges.

6.2 Other pins
--------------

The release port (``rel_``) is on the upper long edge above slices 2 and 3,
where the mesh stop connects. The AHB-Lite port with ``fabric_clk`` and
``fabric_rst_n`` is on the right short edge. The scan ports and
``test_mode`` are on the lower edge of the right half.

6.3 Layers and power
--------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its power meshes
over the whole outline, so chip-level routing stays off the block on every
layer. The block is fed through bump footprints, a 16 um pad every 50 um for
each rail, each feeding the M9 straps that it covers, which is about 60 pads
per rail. The block's static IR-drop budget is 3% per rail, split 0.5% in the
slice and 2.5% in the top, measured from these pads. Any drop ahead of the
pads belongs to the chip.

7 Test
======

The block has 33 scan chains. Chains 0 to 31 are on ``core_clk`` and each
passes through one chain of one slice. Chain 32 is on ``fabric_clk``. Each
core chain is about 1,900 flops long at the first size estimate, so a full
load takes about 19 us at 100 MHz.
