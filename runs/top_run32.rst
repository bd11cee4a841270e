==========================================================
Top runs 32 to 34: copies of IN1 by column, gather risers
==========================================================

Runs 32 to 34 are the top flow from synthesis to global routing on eight
threads (run 33 on six, in ``build/wcb_top_b``), on the views of slice run
30, with 15% of each routing layer kept back in the global route. Each run
answers the largest user of the tracks that the run before it left
overflowed.

1 Cause
=======

The guides of top run 31's clock-tree database, routed globally with 15%
kept back, were counted by the driver of each net (tracing back through
buffers and inverters) within x = 380 to 510 um and y = 190 to 230 um, the
gather channel's left half and the edges of slices 2 and 4:

==============================================  ===========  =====
Nets                                            Gcell-layer  Share
==============================================  ===========  =====
Feed from IN0 to copies B and C                      80,924  30.0%
Outputs of copy B                                    60,925  22.6%
Gather of slices 0 and 1                             31,361  11.6%
Slice outputs into the column gathers                24,852   9.2%
Gather of slices 2, 4 and 6                          23,010   8.5%
Gather of slices 3, 5 and 7                          16,146   6.0%
Other                                                32,450  12.0%
==============================================  ===========  =====

Copy B stood at the mean of its four pins, between the columns, so each of
its outputs ran about 84 um along the gather channel to each column, and
the feed came down to it there.

2 Changes
=========

Run 32 splits the copies by slice column (Specification, section 4.5):
B0 for slices 2 and 4, B1 for slices 3 and 5, C0 and C1 for slices 6 and 7,
and A0 and A1 for slices 0 and 1 in the hub, each flop between or beside
the pins that it drives. It also holds the release buffer's read pointer in
eight copies, because one flop needed ten buffers to reach the 616 outputs
and missed them by 56.4 ps after run 31's placement. Both changes were
reviewed first (rows R35 to R43 of the design review). The testbench passed
on the new RTL (16 of 16 items), with the steer run extended to stall a
slice of every copy.

Run 33 adds a second buffer of each feed bit in the column channel between
slices 2 and 3 for the right column (R38). Run 34 adds a riser buffer of
each output of the gather of slices 0 and 1 in the strip above those slices
and lifts the release buffer's slot flops and output multiplexers into the
release strip. In run 32 those 621 gather outputs crossed into the right
half at the hub's height and ran along the gather channel, and the placer
had left 320 slot flops and 80 output multiplexers at the gather channel's
right end, 100 um below their pins. Their clock leaves then reached them on
global routes with 400 ps of slew, and the core skew across the hierarchy
rose to 292.6 ps.

The guides of run 32 in the gather channel's left half (x = 340 to 500 um,
y = 195 to 225 um) were counted again: the feed 34.0%, the gather of slices
0 and 1 21.0%, the slice outputs 11.0%, the gather of slices 2, 4 and 6
8.4%, and copy B0 7.8%.

3 Results
=========

The figures are the flow's, at SS for setup and at FF for hold, on the
global routes after the stage's clock balance.

=========================================  ===========  ===========  ===========  ===========
Figure                                     Run 31 (*)   Run 32       Run 33       Run 34
=========================================  ===========  ===========  ===========  ===========
Flops at synthesis                         6,825        8,708        8,708        8,708
Setup after placement (ps)                 -56.4        +0.6         +0.6         -64.0
Hold buffers of the clock-tree stage       --           2,937        3,611        2,689
Setup after the tree's repair (ps)         -95.1        -24.2        +13.1        +2.9
Global-route overflow, 15% kept back       9,967        2,598        1,093        241
Overflow, x 340-500 um, y 190-230 um       8,958        2,136        110          3
Setup on the global routes (ps)            --           -166.6       -210.6       -256.8
Hold on the global routes (ps)             --           -126.5       -120.2       -30.2
Core skew, hierarchy, SS/FF (ps)           --           292.6/275.4  318.3/285.8  98.1/104.8
=========================================  ===========  ===========  ===========  ===========

(*) Run 31's overflow is its clock-tree database routed with 15% kept back
in a session of its own (runs/top_run31.rst), and its other figures are
from its own flow, which kept nothing back. The congestion reports count a
few more than the router's totals (9,966, 2,615, 1,098 and 225).

Run 34's overflow of 241 lies in the column channel between slices 2 and 3
at y = 270 to 290 um (about 120) and at the notch's inner corner beside the
``in_addr`` pins (about 85). Its worst setup paths on the global routes are
the release outputs of the last read pointer copy (``rel_data[505]`` at
-256.8 ps, three long wires of 170 to 197 ps each) and the feed's far end
(``u_in1_c1.data[5]`` at -181.1 ps, 511 ps from the column buffer to its two
loads). The flow does not repair on the global routes.

4 Not done
==========

No routed database and no sign-off run of these placements when this
record was written.
