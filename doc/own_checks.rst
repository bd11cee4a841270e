============================
Analcime-WCB Project Checks
============================

1 Checks
========

``signoff`` judges each level on its own. The slice is timed against its port
budgets and the top against the slice's timing model, so neither run sees a
whole path from a top register into a slice register, nor the core clock over
both levels. Some targets of the Analcime-WCB Specification (section 1.2) are
not measured by ``signoff`` at all. The project's own scripts cover them, and
the design is signed off only when they pass together with ``signoff`` at both
levels. Scan shift and the four-state simulation have scripts of their own
and are not described here.

The scripts and their limits are listed below.

======================  ============================================  =================================
Script                  Measures                                      Limit
======================  ============================================  =================================
``flat_timing.tcl``     setup and hold with both levels linked flat,  no negative slack
                        and every slice port group on its own
``flat_timing.tcl``     core clock skew across the hierarchy          100 ps at each corner
``design_figures.tcl``  SLVT share of the standard cells              at most 28% at each level
``design_figures.tcl``  slice utilization                             52% +/- 1.0%
``design_figures.tcl``  channels between slices                       at most 10 um
``design_figures.tcl``  placed standard cells                         figure only, against 24,000
                                                                      (slice) and 18,000 (top)
``ir_split.py``         static IR drop of slice and top, added        3% per rail
======================  ============================================  =================================

2 Running the Checks
====================

The make targets below are defined in ``scripts/own_checks.mk``. Each fails
when one of its checks fails or cannot run, and writes its logs and reports
to ``build/own_checks``. A target of several checks runs each of them even
when one before it fails.

====================  ================================================================
Target                Runs
====================  ================================================================
``own-checks-slice``  design figures of the slice
``own-checks-top``    design figures of the top, flat timing at SS and at FF, IR split
``own-checks``        both of the above
====================  ================================================================

Every input is a make variable, passed to the script as an environment
variable. The defaults are the final views of both levels and the reports of
their whole ``signoff`` runs.

=====================  ==========================================  =====================================
Make variable          Default                                     Script variable
=====================  ==========================================  =====================================
``OWN_SLICE_DB``       ``build/wcb_slice/final.odb``               ``FIGURES_DB``
``OWN_TOP_DB``         ``build/wcb_top/final.odb``                 ``FIGURES_DB``
``OWN_SLICE_NETLIST``  ``build/wcb_slice/final.v``                 ``SLICE_NETLIST``
``OWN_TOP_NETLIST``    ``build/wcb_top/final.v``                   ``TOP_NETLIST``
``OWN_SLICE_SPEF``     ``build/wcb_slice/final_SS.spef`` (and FF)  ``SLICE_SPEF``
``OWN_TOP_SPEF``       ``build/wcb_top/final_SS.spef`` (and FF)    ``TOP_SPEF``
``OWN_SLICE_REPORT``   ``build/signoff/wcb_slice/report.json``     ``ir_split.py --slice``
``OWN_TOP_REPORT``     ``build/signoff/wcb_top/report.json``       ``ir_split.py --top``
=====================  ==========================================  =====================================

A flat session is held to 32 GB of memory (``OWN_FLAT_MEMORY_KB``) and three
hours (``OWN_FLAT_SECONDS``), and a session stopped by either fails.

3 Flat Timing and Clock Skew
============================

3.1 Session
-----------

``flat_timing.tcl`` runs in OpenSTA, one corner a session (``FLAT_CORNER``
is ``SS`` or ``FF``). It reads the Liberty files of that corner that the flow
uses (``flow/common/platform.tcl``), the RVT buffer that the SDC names as the
port driver and the typical Liberty of ``fakeregfile_64x64``. No Liberty view
of ``wcb_slice`` is read, so ``link_design wcb_top`` resolves the eight
``gen_slice[k].u_slice`` instances to the slice netlist. Taps, fill and
decaps link as black boxes, and any other cell without a view stops the run.
The top's SPEF is read for the top, and the slice's SPEF once for each
instance with ``read_spef -path gen_slice[k].u_slice``. A net that crosses a
slice boundary takes its top part from one file and its slice part from the
other.

The top's functional SDC (``flow/sdc/wcb_top.func.sdc``) is read with
``clock_tree_built`` set, so its clocks are propagated and its port delays
count from the mean clock arrival of the whole flat design. The SDC sets the
35 ps setup and 8 ps hold uncertainty and the 5% derate on cells and nets.
The script then derates ``fakeregfile_64x64`` by 10%, as the slice's own SDC
does. The SRAM Liberty is typical only, so every figure on a path through an
SRAM is an estimate.

3.2 Clock Reconvergence Pessimism
---------------------------------

With the derates on, clock reconvergence pessimism removal (CRPR) splits
every arrival of the flat design by its launching clock path. On the trial
netlists of section 7.2, one timing update after the 5% derates were set
took 992 s and 15 GB with it, against 9 s and 2 GB without it. The script therefore times without CRPR
first. That timing is pessimistic by the derate on the common clock path, so
a pass stands. Only when a check misses is the design timed again with CRPR,
and that second verdict is the one that counts. The worst path of each group
is traced in the first pass in either case, because a path search through
one pin propagates the arrivals again, which is the costly part with CRPR. The slack printed for a traced
path is therefore the one without CRPR.

3.3 Checks
----------

The session fails on any of the following:

- a missing SPEF, or a driver that is not fully annotated, unless its net has
  no load (an unused input port has none),
- a warning while the SDC is read, because OpenSTA then drops the constraint,
- negative setup or hold slack anywhere in the design,
- negative slack on the paths through a slice port group, or a group other
  than the scan pins with no timed path,
- a core clock spread above 100 ps, a core clock sink without an arrival, or
  a count of SRAMs other than 80.

A path crosses a slice boundary exactly when it passes a load on the far side
of a slice pin: inside the slice for an input, in the top for an output. The
worst slack of a port group of one slice is therefore the least slack of
those loads, and it is read from the timed graph without a path search. The
groups follow the port budgets of the Analcime-WCB Specification, section
12.1, and are listed below. The setup session reports every group of every
slice at SS and the hold session at FF.

=================  ==================================================================
Group              Slice pins
=================  ==================================================================
``write_inputs``   ``wr_valid``, ``wr_data``, ``wr_be``, ``wr_addr``, ``wr_stream``,
                   ``wr_relaxed``, ``wr_merge_en``
``close_inputs``   ``close_valid``, ``close_stream``
``merge_timeout``  ``cfg_merge_timeout``
``reset``          ``core_rst_n``
``out_pop``        ``out_pop``
``scan_in``        ``scan_in``
``write_ready``    ``wr_ready``
``out_count``      ``out_count``
``out_line``       ``out_data``, ``out_mask``, ``out_addr``, ``out_stream``
``merge``          ``merge_valid``, ``merge_stream``
``occupancy``      ``occupancy``
``scan_out``       ``scan_out``
=================  ==================================================================

The skew sinks are the clock pins of every edge-triggered ``core_clk``
register of the top and of the eight slices, and the ``rclk`` and ``wclk``
pins of all 80 SRAMs. Clock gates are not sinks. The skew is the latest minus
the earliest late arrival of the rising edge in the session's corner, so the
derate scales every arrival alike. The earliest and latest sink of the top,
of the slices and of the SRAMs are printed with their pins.

The reports below are written to ``build/own_checks/flat_CORNER``.

===============================  =============================================================
Report                           Content
===============================  =============================================================
``annotation.rpt``               drivers without parasitics
``setup.rpt``, ``hold.rpt``      the 20 worst paths of each path group, without CRPR
``boundary_setup.rpt``           the worst path of each port group at SS, and of up to ten
                                 failing slice groups
``boundary_hold.rpt``            the same at FF
``setup_crpr.rpt``,              the 20 worst paths with CRPR, written only when the second
``hold_crpr.rpt``                pass runs
``clock_latency.rpt``            OpenSTA's latency report of ``core_clk``
===============================  =============================================================

3.4 Settings
------------

The limits can be changed from the environment for a trial run. The make
targets never set them.

====================  ==================================  ============================================
Setting               Default                             Use
====================  ==================================  ============================================
``MIN_SLACK_PS``      0                                   least slack that passes
``SKEW_LIMIT_PS``     100                                 largest core clock spread
``FLAT_DEVELOPMENT``  0                                   1 lets a run without SPEF pass with a note,
                                                          and it is then no sign-off result
``TOP_SDC``           ``flow/sdc/wcb_top.func.sdc``       constraints of the flat design
``REPORT_DIR``        ``build/own_checks/flat_CORNER``    reports of the session
====================  ==================================  ============================================

4 Design Figures
================

``design_figures.tcl`` runs in OpenROAD on the final database of one level
(``FIGURES_LEVEL`` is ``slice`` or ``top``). Taps, fill, decaps and end caps
are left out of every figure, and macros (the SRAMs in the slice, the slices
in the top) are counted apart. A database with an unplaced instance fails.
The figures are defined below.

================  ===================================================================
Figure            Definition
================  ===================================================================
Standard cells    placed standard cells of the level, printed against its estimate
SLVT share        cells whose master name contains ``_SL``, over all standard cells
Utilization       standard cells and macros over the core area, slice only
Channels          gap from each slice to its nearest neighbour on the right among the
                  slices that share part of its height, and above among those that
                  share part of its width, top only
================  ===================================================================

The utilization follows the derivation of the slice size in the
Analcime-WCB Specification, section 6.1, which counts cells and macros but no
taps. The flow's floorplan check counts taps as well, so its figure is about
0.7% higher. The band of 1.5% (``UTILIZATION_BAND_PCT``) is about 200 um2, or
a thousand cells of the slice's mean size of 0.19 um2, which covers the clock
tree and the repair between placement and the final database. The outline
cannot trim the figure any finer, because its height moves in steps of
4.32 um, 4.8% of the core. The other limits are the settings
``SLVT_LIMIT_PCT``, ``UTILIZATION_TARGET_PCT`` and ``CHANNEL_LIMIT_UM``.

5 IR-Drop Split
===============

``signoff`` holds the slice to 0.5% and the top to 2.5% of the supply, each in
its own run. Their drops add, so ``ir_split.py`` reads the ``ir`` check from
both reports and adds the drops rail by rail against 3%. A report that is
missing, belongs to another design, or holds no ``ir`` check that ran, fails
the check. A per-rail figure (``ir_drop_VDD_pct``) is used where the report
gives one. Otherwise ``ir_drop_pct``, the worst rail of the level, stands for
both rails, which can only overstate the sum.

6 Banned Cells
==============

6.1 Check
---------

The kit update bans cells that the ECO must remove from the frozen design.
``scripts/kit_update.py`` derives them from the kit's Liberty files of every
threshold-voltage flavour (L, SL and R) by function, input count, drive
strength and ``ff`` group, and writes them to
``build/kit_update/banned_cells.txt``, one cell and its class a line.
``check_banned.tcl`` runs in OpenROAD on one database (``CHECK_DB``) and that
list (``BANNED_LIST``). It prints the instance count of each class and the
first 20 instances, and fails with exit 1 when any instance has a banned
master. A missing database or list, a list without cells, or a list line that
is not a cell and a class stops it with exit 2.

The classes of the list are given below, with the cells of all three
flavours counted.

=====================  =====================================  =====
Class                  Cells                                  Count
=====================  =====================================  =====
``inverter_below_x1``  ``INVxp33``, ``INVxp67``               6
``buffer_below_x1``    ``HB1xp67`` to ``HB4xp67``             12
``nand4``              ``NAND4xp25``, ``NAND4xp75``           6
``nor4``               ``NOR4xp25``, ``NOR4xp75``             6
``aoi_6plus``          AOI cells of six to nine inputs        21
``oai_6plus``          OAI cells of six to nine inputs        21
``slvt_flop``          every SLVT cell with an ``ff`` group   17
=====================  =====================================  =====

``make check-banned-slice`` runs the check on ``build/wcb_slice/final.odb``
(make variable ``CHECK_DB``), writes the list first when the kit or the
script has changed, and logs to ``build/check_banned/slice.log`` (make
variable ``CHECK_NAME``). ``make slice-eco-checks`` runs it on the slice's
ECO database, with the design figures, scan shift and four-state checks.

6.2 Results
-----------

No final database existed when the check was written. It was run on the
slice databases of the current run and on a copy of the placed slice in which
three instances each were swapped to ``INVxp33``, ``HB1xp67`` and
``SDFHx1_ASAP7_75t_SL``, with these results.

===============================================  ==================  ======
Database                                         Banned instances    Result
===============================================  ==================  ======
``place.odb``                                    0                   pass
``cts.odb``                                      2,046 ``HB4xp67``   fail
``grt.odb``                                      2,028 ``HB4xp67``   fail
``place.odb`` copy with nine banned masters      9                   fail
none (``final.odb`` missing)                     not counted         exit 2
===============================================  ==================  ======

The placed database is clean because synthesis and repair already leave out
every cell with a drive below x1, which covers all the banned logic cells, and
the SLVT flops. Hold repair from the clock-tree stage on takes its buffers
from ``HB1xp67`` to ``HB4xp67``, which the update bans, so the ECO must
replace every hold buffer of the frozen slice.

On the final databases of slice run 30 and of its ECO 5
(``runs/slice_eco2.rst``):

===============================================  ==================  ======
Database                                         Banned instances    Result
===============================================  ==================  ======
``build/wcb_slice/final.odb``                    2,219 ``HB4xp67``   fail
``build/wcb_slice_eco/final.odb``                0                   pass
===============================================  ==================  ======

7 Results
=========

7.1 Design Figures
------------------

No final database existed when the scripts were written, so they were run on
the placed databases of the slice and of a top trial, with these results.

==========================  ==========  ==========  ======================
Figure                      Slice       Top         Limit
==========================  ==========  ==========  ======================
Standard cells              24,741      36,307      24,000 and 18,000
                                                    (estimates)
Macros                      10          8
SLVT share                  0.4%        0.0%        28%
Utilization                 53.12%      not judged  52% +/- 1.5%
Widest channel              not judged  9.720 um    10 um
==========================  ==========  ==========  ======================

The channels between neighbours in a row are 9.666 um, and between rows
9.720 um.

7.2 Flat Timing
---------------

Neither level had routed parasitics yet. The flat session was therefore run
on trial netlists, each written from a database with a trial clock tree, and
on placement-estimate SPEF files (``estimate_parasitics -placement
-spef_file``). The top's trial tree was balanced against the slice timing
model, whose clock-tree arcs are zero before the slice has a tree, while the
slice netlist carried a real tree. The core clock reached the top's flops
between 3,823 and 5,579 ps at SS and the slices' flops between 763 and
4,450 ps, so the session reported a skew of 4,816 ps and a worst setup slack
of -4,676 ps. These numbers show that the script runs and reads every part,
and say nothing about the design.

Every driver was annotated except seven top inputs with no load
(``ahb_haddr[0]`` and ``[1]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and
``scan_in[32]``). All twelve port groups of every slice had timed paths in
both corners. The scan groups are timed too, because the slice's scan flops
keep their ``SI`` setup check while ``scan_en`` is held at 0.

The run costs are given below.

=========================================  ============  ===========
Session                                    Run time (s)  Memory (GB)
=========================================  ============  ===========
SS, limits loosened, first pass only       244           2.6
FF, limits loosened, first pass only       254           2.6
SS, limits as specified, both passes       2,989         16.3
=========================================  ============  ===========

In the SS session with both passes, CRPR raised the setup TNS from
-20,844,616 to -17,440,139 ps and the hold TNS from -40,790,132 to
-8,105,510 ps. It left the worst slacks as they were and brought one of the
53 failing slice groups (the ``occupancy`` group of slice 5) from -131.1 to
+267.5 ps.
The FF session was not run with both passes, so the second pass has been seen
for setup only.

7.3 IR-Drop Split
-----------------

No ``signoff`` run had reached the ``ir`` check of either level, so the
script was run only on reports written by hand in the format of a real
``report.json``. The names of the per-rail figures, if ``signoff`` gives any,
have not been seen yet.

8 Failure Checks
================

Each script was run on a bad input and failed as shown below.

+----------------------+--------------------------------------+-----------------------------------------------+
| Script               | Input                                | Result                                        |
+======================+======================================+===============================================+
| design_figures.tcl   | a copy of the placed slice with every| ``FAIL slvt_share 35.0% (8649 of 24741        |
|                      | second LVT logic cell swapped to its | cells), limit 28.0%``, exit 1                 |
|                      | SLVT twin                            |                                               |
+----------------------+--------------------------------------+-----------------------------------------------+
| design_figures.tcl   | placed slice, band tightened to 0.3% | ``FAIL utilization 53.12% ... target 52.0 +/- |
|                      |                                      | 0.3%``, exit 1                                |
+----------------------+--------------------------------------+-----------------------------------------------+
| design_figures.tcl   | placed top, channel limit 9.7 um     | ``FAIL channels widest 9.720 um               |
|                      |                                      | (gen_slice[4].u_slice to                      |
|                      |                                      | gen_slice[2].u_slice), limit 9.7 um``, exit 1 |
+----------------------+--------------------------------------+-----------------------------------------------+
| design_figures.tcl   | the slice's power-grid database,     | ``FAIL placed 22606 instances unplaced``,     |
|                      | before placement                     | exit 1                                        |
+----------------------+--------------------------------------+-----------------------------------------------+
| design_figures.tcl   | no final database                    | ``FAIL setup: no database                     |
|                      |                                      | build/wcb_slice/final.odb``, exit 2           |
+----------------------+--------------------------------------+-----------------------------------------------+
| flat_timing.tcl      | trial netlists of section 7.2 at SS  | ``flat_timing SS: 55 checks failed``: setup   |
|                      |                                      | and hold, 52 slice groups and a skew of       |
|                      |                                      | 4,816 ps, exit 1                              |
+----------------------+--------------------------------------+-----------------------------------------------+
| flat_timing.tcl      | slice netlist with one buffer renamed| ``FAIL setup: BUFx2_ASAP7_75t_X has no        |
|                      | to a cell that has no Liberty view   | Liberty view and no netlist``, exit 2         |
+----------------------+--------------------------------------+-----------------------------------------------+
| flat_timing.tcl      | no slice SPEF, limits loosened so    | ``FAIL parasitics: missing                    |
|                      | that nothing else fails              | build/wcb_slice/final_FF.spef``, exit 1       |
+----------------------+--------------------------------------+-----------------------------------------------+
| ir_split.py          | reports of 0.42% and 1.57%, limit    | ``FAIL ir_split over 1.90%: VDD 1.990%, VSS   |
|                      | tightened to 1.9%                    | 1.990%``, exit 1                              |
+----------------------+--------------------------------------+-----------------------------------------------+
| ir_split.py          | a report whose ``ir`` check could    | ``FAIL ir_split the ir check in ... did not   |
|                      | not run                              | run (error)``, exit 1                         |
+----------------------+--------------------------------------+-----------------------------------------------+
| ir_split.py          | no report                            | ``FAIL ir_split cannot read                   |
|                      |                                      | build/signoff/wcb_slice/report.json``, exit 1 |
+----------------------+--------------------------------------+-----------------------------------------------+

The pass path was seen as well. With the limits loosened to -100 ns of slack
and 100 ns of skew, the SS and FF sessions on the trial netlists ended with
``all checks passed``, and ``ir_split.py`` passed on the hand-written reports
at 3%.

9 Not Covered
=============

The following are not covered by these scripts or have not been run yet:

- Nothing has been run on final databases, extracted parasitics or a
  ``report.json`` with an ``ir`` check, because none existed yet.
- The names of per-rail IR figures in ``report.json`` are not known, so the
  split may rest on the worst rail of each level.
- The shift mode is not timed flat. Its budgets leave either level far more
  than it needs (Analcime-WCB Specification, section 12.1).
- Only SS and FF are timed flat. TT is not.
- Slew, capacitance and fanout are not checked flat. ``signoff`` checks them
  at each level.
- The second pass, with CRPR, has been run at SS only.
- ``ir_split.py`` does not check that the two reports come from the current
  databases. The ``signoff`` runs must be made on the same build.
