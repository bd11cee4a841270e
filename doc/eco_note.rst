===============================
Analcime-WCB Kit-Update ECO Note
===============================

1 The update
============

The kit release bans every inverter and buffer below x1 drive (the xp67
hold buffers included), four-input NAND and NOR, AOI and OAI cells of six
or more inputs in every Vt, and the SLVT flops, and raises wire capacitance
per unit length by 10% on M1 to M3 and 6% on M4 to M7 in the extraction
rules and the layer RC (Specification, section 13). ``make kit-update``
writes the updated copies into ``build/kit_update``; nothing of the kit is
committed.

2 Slice (``wcb_slice_eco``)
===========================

Start: the signed-off final database of slice run 30. Stages: ``make
slice-kit-eco`` (replacement, repair and a whole new route; then repair on
the ECO's own extracted routes and a second route on the guides; then
extraction and the setup trim). Figures of ECO 5, from its sign-off run
(runs/slice_eco2.rst):

==========================================  ===========
Banned instances replaced, by class         Instances
==========================================  ===========
Inverters below x1                                    0
Buffers below x1 (``HB4xp67``, LVT)               2,210
Buffers below x1 (``HB4xp67``, SLVT)                  9
Four-input NAND and NOR                               0
AOI and OAI of six or more inputs                     0
SLVT flops                                            0
==========================================  ===========

Each LVT ``HB4xp67`` became two ``BUFx2_ASAP7_75t_R`` and each SLVT one two
LVT ``BUFx2``; hold was then repaired with ``BUFx2_ASAP7_75t_R``. No banned
instance is left (``make slice-eco-checks``).

====================================  ============================  ==============
Figure                                Frozen, updated rules         After the ECO
====================================  ============================  ==============
Cells added / removed                 --                            3,021 / 0
Cells resized / moved                 --                            2,279 / 2,983
Nets rerouted                         --                            28,555
Pins, pin order, outline, logic       --                            unchanged
Setup at SS (ps)                      +10.5 (flow's timing)         +6.9
Hold (ps)                             +7.1 (flow's timing)          +7.3 at FF
Cell area (um2)                       5,288.5                       5,441.9
Utilization                           51.98%                        53.04%
====================================  ============================  ==============

Before the ECO, the frozen database of slice run 30 had +31.8 ps of setup
at SS on the kit's own rules (sign-off: +32.8 ps). The utilization after
the ECO lies above the 52 +/- 1% band of the project's own check, since the
outline may not move.

Slice run 31, the present slice, kept only 12 ps of setup for the update.
Its ECO replaces 2,316 ``HB4xp67`` by the same rule and is not signed off.
Its best result (ECO 7, runs/slice_eco4.rst) misses output setup by 19.5 ps
on two ``out_mask`` bits and leaves 23 router violations and 8 LVS shorts by
the slice's lower edge; its utilization is 53.25%. The pin channels between
the data SRAMs are full in the frozen slice, and the three more sites that
each replacement needs there push cells off the paths that they serve
(runs/slice_eco5.rst).

3 Top (``wcb_top_eco``)
=======================

Not done. The top level is not routed, so it has no frozen database to
start from; ``signoff/wcb_top_eco.toml`` and the top's ECO stage are not
written.
