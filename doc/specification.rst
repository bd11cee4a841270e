===========================
Analcime-WCB Specification
===========================

1 Overview
==========

Analcime-WCB is the inbound write-combining and ordering buffer of one x16
root port. It takes the no-snoop posted writes that the link's transaction
layer delivers, each of up to 64 bytes, combines writes to the same 64-byte
line, and hands whole lines with a byte mask to the coherent mesh in an order
that keeps the writes' ordering attributes. The processor has eight root
ports, each with its own copy of the block. The block is built on ASAP7 at
850 MHz in two levels. The slice (``wcb_slice``) is hardened once and placed
eight times. The top (``wcb_top``) holds the inbound steering, the
cross-slice ordering counts, the release arbiter and the configuration
registers.

A write enters at the inbound port on the two inner edges of the notch and is
registered twice, first in the hub's port register IN0 with its skid buffer
and then in the steer register IN1, which has a copy beside each group of
slices. A hash of the line address selects the slice. Each copy of IN1
drives its own slices, and the selected slice takes the write. There it is compared against every line entry, and it either
merges into an open line of its stream or allocates a new entry. Line data is
written into eight SRAM macros and the byte mask into two more. Closed lines
whose dependencies have left are picked oldest first, read from the SRAMs and
queued at the slice's bus edge. A round-robin arbiter grants one slice per
cycle, and an 8-to-1 gather moves the granted line into the release buffer
that drives the release port. The configuration registers sit on an AHB-Lite
port in the fabric clock domain and are copied into the core domain.

The ports, the registers and the behaviour seen at them are specified in the
Analcime-WCB Interface document, and what the chip needs to provide is in the
Analcime-WCB Integration Notes.

1.1 Names
---------

The names below are used in the RTL, the constraints and the sign-off
configurations.

================  ==========================================================
Item              Name
================  ==========================================================
Levels            ``wcb_slice``, ``wcb_top``
Post-ECO levels   ``wcb_slice_eco``, ``wcb_top_eco``
Core clock        ``core_clk``, 850 MHz (1.176 ns)
Fabric clock      ``fabric_clk``, 400 MHz (2.5 ns), asynchronous to the core
Modes             ``func``, and ``shift`` with both clocks at 100 MHz (10 ns)
Resets            ``core_rst_n``, ``fabric_rst_n``, active low
Sizing parameter  ``ENTRIES``, line entries per slice, 24 to 48
================  ==========================================================

1.2 Targets
-----------

The targets below apply at the slow corner (SS, 0.63 V, 100 C) with OCV.
Hold is also met at the fast corner (FF, 0.77 V, 0 C). The port budgets
outside the block are listed in the Integration Notes, section 4.

==================================  ===========================================
Target                              Value
==================================  ===========================================
Setup and hold uncertainty          35 ps and 8 ps
Derate                              5% on cells and nets, 10% on the SRAM
Core-domain skew, whole hierarchy   100 ps
SLVT cells                          at most 28% of cells at each level
Slice size                          about 24,000 cells and 10 SRAM macros
Top size                            about 18,000 cells of its own
Slice utilization                   52%
Channels between slices             at most 10 um
Routing layers                      slice M1 to M5, top M1 to M7
Power layers                        M8 and M9
Static IR drop                      3% per rail, 0.5% slice and 2.5% top
SRAM power allowance                2.5 mW per macro above its Liberty power
Full-line write latency             at most 10 core cycles
Relaxed write throughput            at least 950 writes per 1,000 cycles
==================================  ===========================================

2 Function
==========

2.1 Lines
---------

Each slice holds ``ENTRIES`` line entries. An entry holds a 40-bit line
address, a 5-bit stream, a valid bit, an open bit and an 8-bit merge timer.
The line's data and byte mask are in the SRAMs at the word with the entry's
index. A line is open while writes can merge into it and closed once they
cannot. A closed line never reopens. A write that merges replaces the bytes
that it enables and ORs its enables into the mask.

A free-running counter in each slice ticks every 16 core cycles, and every
tick decrements the non-zero timer of each open line. The timer is loaded from
``MERGE_TIMEOUT`` at allocation and is not reloaded by a merge.

2.2 Slice selection
-------------------

The slice number is the XOR of the line address's 3-bit groups (bits 2:0, 5:3
and so on up to 38:36), with bit 39 folded into bit 0. Every write to one line
reaches the same slice, so merging and same-address ordering never cross a
slice boundary.

2.3 Registers
-------------

``STREAM_ENABLE`` holds one bit per stream, and a stream may merge while its
bit is set. With the bit clear, each write of the stream becomes a line of its
own, closed at allocation and still ordered. ``MERGE_TIMEOUT`` gives the
timer's load value in units of 16 core cycles. One ``OCCUPANCY`` register per
slice reads the lines held in its entries, where a line picked for release
no longer counts. The map and reset values are given in the Interface,
section 3.

3 Ordering
==========

3.1 Invariants
--------------

The block keeps four invariants:

1. A write whose relaxed-ordering bit is clear leaves only after every earlier
   write of its stream has left. There are 32 streams.
2. Relaxed writes may pass anything.
3. A line stops accepting merges once a strongly ordered write of its stream
   arrives behind it.
4. Bytes leave as last written.

3.2 Rules
---------

The invariants are implemented by seven rules:

1. A write hits a line only when the line is valid and open, has the same
   address and stream, the stream's merge enable is set and the write is
   relaxed. A strongly ordered write never merges.
2. A write that does not hit allocates a new line. The allocation closes every
   older line at the same address, so at most one open line exists per
   address.
3. A strongly ordered write closes every line of its stream in its slice, and
   its new line depends on all of them.
4. At allocation the dependency row of the new line gets a bit for every valid
   line at the same address. For a strongly ordered write it also gets a bit
   for every valid line of its stream. The line picked in the same cycle gets
   no bit, because it is already ahead in the slice's in-order output.
5. A line closes when its mask becomes full, when its timer expires, when a
   close request for its stream arrives, or under rules 2 and 3. A full-line
   write (all 64 byte enables set) closes its line at allocation. In every
   cycle in which the free entries of the slice are at or below the
   ``wr_ready`` threshold (``READY_THRESHOLD``, one entry), the oldest open
   line closes, whether or not a write is waiting.
6. The pick reads registered state only. A line is eligible when it was closed
   at the start of the cycle, its dependency row is empty, no write to it is in
   the S1 register and the slice has an output credit. The oldest eligible
   line is picked by an age matrix, one bit per entry pair, set at allocation.
   A closed line cannot be hit, so the pick needs nothing from the address
   compare of the same cycle.
7. For each stream and slice the top counts the writes steered and not yet
   absorbed or granted. A count rises one edge after the write loads into
   IN1, falls when the slice reports a merge, and falls when the arbiter grants
   the line. A strongly ordered write waits in IN0 while the count of its
   stream in any other slice is not zero, or while IN1 holds a write of its
   stream for another slice whose count has not yet risen. The check therefore
   sees every write ahead of it, including the one in IN1. While the write waits, the top sends
   a close request for its stream to every slice in every cycle.

3.3 Why the rules hold
----------------------

Invariant 1 holds inside a slice because rule 4 makes the new line of a
strongly ordered write depend on every valid line of its stream, and rule 6
does not pick it before they have been picked. A write of the stream that is
one stage ahead in S1 has already allocated or merged, so its line is valid
when the strongly ordered write allocates. Across slices, rule 7 holds the
write in IN0 until every earlier write of its stream in another slice has been
granted. After the grant, lines pass the gather and the release buffer in
grant order, so no later line can overtake them.

Invariant 2 holds because a relaxed write is held back only by a dependency
bit for an older line at its own address, which invariant 4 needs, and by the
inbound stall while a strongly ordered write waits (section 3.5).

Invariant 3 holds because rule 3 closes the stream's lines in the slice of the
strongly ordered write. Any other slice that still has an open line of the
stream also has a non-zero count for it, because an open line is never
granted. The write then waits under rule 7, and its close requests reach that
slice before any later write can, since every later write is behind it in the
inbound port.

Invariant 4 holds because all lines of one address are in one slice, rule 2
keeps at most one of them open, and rule 4 makes each of them depend on every
older one. Inside a line, writes reach the data SRAM in arrival order in S1,
and the S2 bypass keeps the mask merge in the same order.

The buffer cannot deadlock while the mesh accepts lines. Every dependency bit
points at an older line that is already closed, because rules 2 and 3 close
that line when the bit is set. The oldest closed line of a slice therefore has
an empty row and is eligible once it holds a credit. Credits come back at each
grant, and the arbiter grants while the release buffer has room, which the
mesh frees. Open lines close at the latest when their timer expires, and a
waiting strongly ordered write closes every line that it waits for.

3.4 Reference design
--------------------

The slice's entry array follows two structures of "Design of a
High-Performance Embedded Processor Based on the RISC-V Architecture" (Journal
of Chinese Computer Systems, 2023). Its instruction queue of section 2.3 keeps
an age value in each entry and picks among ready entries by that age, instead
of moving entries along the queue. Its store queue of section 2.4.2 is
searched by address, so that a load can take the data of the nearest older
store.

The slice departs from both. Age is kept as a matrix with one bit per entry
pair rather than a value per entry, so the oldest eligible line is found
without comparing age values. The store queue of the reference keeps arrival
order by shifting its entries toward the head after each departure, and only
the head may leave. The slice never shifts an entry. Order is held in the age
and dependency matrices, and any line with an empty dependency row may leave.
The address search here finds an open line of the same stream to merge into
and marks older lines at the same address as dependencies, rather than
forwarding data.

3.5 Stall of a strongly ordered write
-------------------------------------

A strongly ordered write that waits in IN0 stalls the inbound port for all 32
streams, because the requirements place the hold on the write in the top. The
cost is largest for traffic in which strongly ordered writes change slices
often. The estimates are given in the Integration Notes, section 5, and the
measured figures of section 14 replace them.

4 Pipeline
==========

4.1 Stages
----------

A full-line write with no contention passes the stages below. Cycle 0 is the
cycle in which the write handshakes at the pins.

+-------+------------+----------------------------------------------------------------+
| Cycle | Level      | Register or step                                               |
+=======+============+================================================================+
|     1 | top        | IN0, the port register with a two-entry skid buffer and a      |
|       |            | registered ``in_ready``. Slice hash, stream enable and the     |
|       |            | hold check of rule 7.                                          |
+-------+------------+----------------------------------------------------------------+
|     2 | top        | IN1, the steer register, in six copies by slice group          |
|       |            | (section 4.5). The count of the write's stream and slice rises |
|       |            | at this load.                                                  |
+-------+------------+----------------------------------------------------------------+
|     3 | slice      | S0, the slice input register. Address compare against every    |
|       |            | entry, hit or allocate, dependency row and closes.             |
+-------+------------+----------------------------------------------------------------+
|     4 | slice      | S1. Data SRAM write at the end of the cycle, mask copy A read  |
|       |            | for a hit.                                                     |
+-------+------------+----------------------------------------------------------------+
|     5 | slice      | S2. Mask merge with forwarding, both mask copies written. A    |
|       |            | line filled by merging closes at the end of the cycle. The     |
|       |            | full line of this example, closed at allocation, is picked.    |
+-------+------------+----------------------------------------------------------------+
|     6 | slice      | R0, the picked entry. Its registered one-hot pick selects the  |
|       |            | address and stream. SRAM read at the end of the cycle.         |
+-------+------------+----------------------------------------------------------------+
|     7 | slice, top | Read data written into the slice output queue. The arbiter     |
|       |            | registers a one-hot grant.                                     |
+-------+------------+----------------------------------------------------------------+
|     8 | top        | The 8-to-1 gather, selected by the grant flops, writes the     |
|       |            | release buffer.                                                |
+-------+------------+----------------------------------------------------------------+
|     9 | top        | ``rel_valid`` is 1 at the pins.                                |
+-------+------------+----------------------------------------------------------------+

The write therefore appears at the release port in cycle 9, against the limit
of 10 (section 12.3).

4.2 One-cycle loops
-------------------

Two loops must close in one cycle at the slow corner. The first is the address
compare against every entry, the hit-or-allocate decision and the dependency
row write. The second is the oldest-ready pick with its column clear. The pick
reads flops only (rule 6), and the column clear is applied as the last gate in
front of the dependency flops, so the two loops meet only there. Each slice's
``out_count`` counts the line being read, so the arbiter can register its
grant in cycle 7 and the gather in cycle 8 starts from flops. ``out_count`` is
two bits wide and saturates at 3. The arbiter treats a slice as eligible when
``out_count`` is larger than its own pop of the cycle, which stays exact with
the saturation.

4.3 Stalls and bypasses
-----------------------

The pipeline has exactly the stalls and bypasses below.

+--------+-------------+--------------------------------------------------------------+
| Kind   | Where       | Rule                                                         |
+========+=============+==============================================================+
| stall  | IN0         | ``in_ready`` falls when the second skid entry fills. A       |
|        |             | strongly ordered write waits here under rule 7.              |
+--------+-------------+--------------------------------------------------------------+
| stall  | IN1         | The write waits for the ``wr_ready`` of its slice, in its    |
|        |             | own copy, while the other copies reload IN0 (section 4.5).   |
+--------+-------------+--------------------------------------------------------------+
| stall  | slice input | ``wr_ready`` is registered and falls when the free entries   |
|        |             | are at or below the writes that can still arrive. That is    |
|        |             | one, the write in S0, which allocates in the cycle after its |
|        |             | acceptance, so all ``ENTRIES`` entries (33) can hold lines.  |
+--------+-------------+--------------------------------------------------------------+
| stall  | pick        | No output credit. A slice has four credits, one for each     |
|        |             | output queue line.                                           |
+--------+-------------+--------------------------------------------------------------+
| stall  | release     | The arbiter grants only when the release buffer will have    |
|        |             | room for the line (section 4.4). The buffer holds two lines. |
|        |             | Its read pointer and count take the raw ``rel_valid`` and    |
|        |             | ``rel_ready`` handshake, and ``rel_data`` comes from a 2:1   |
|        |             | mux selected by the pointer's copies.                        |
+--------+-------------+--------------------------------------------------------------+
| bypass | S2          | When the write ahead wrote mask copy A of the same entry at  |
|        |             | the edge that this write's read used, its merged mask        |
|        |             | replaces the read data.                                      |
+--------+-------------+--------------------------------------------------------------+
| order  | entry reuse | An entry freed by a pick is written first at the end of the  |
|        |             | cycle after its release read. The registered pick selects    |
|        |             | the line's address and stream in R0, before a new allocation |
|        |             | of the entry can write them at the end of that cycle.        |
+--------+-------------+--------------------------------------------------------------+

4.4 Output queue and release buffer
-----------------------------------

Two credit loops set the depth of the slice output queue and the grant rule
of the release buffer. Both allow one line to leave in every cycle.

A pick in cycle 5 takes an output credit. The line is read in cycle 7 and
leaves the queue at the end of cycle 8, when the grant of cycle 7 pops it. The
pick sees the returned credit in cycle 9. A slice that picks in every cycle
therefore holds four credits at once, so the output queue holds four lines of
621 bits (data, mask, address and stream).

The release buffer holds two lines. The arbiter decides in cycle *t* on the
count of the buffer in that cycle and on its grant of cycle *t* - 1, whose
line is written at the end of cycle *t*. A grant in cycle *t* writes its line
at the end of cycle *t* + 1. The arbiter grants when the count plus the grant
in flight is below two, or when a line leaves the buffer in cycle *t*
(``rel_valid`` and ``rel_ready`` both 1). It may not count on any later pop,
because the mesh can stop at any edge. The release rate that each grant rule
allows with two lines, counted cycle by cycle with ``rel_ready`` held at 1, is
given below.

=============================================  ===============================
Grant rule                                     Lines per 1,000 cycles, at most
=============================================  ===============================
count of the previous cycle, no pop                                        500
count of the cycle, no pop                                                 667
count of the cycle and pop of the cycle                                  1,000
=============================================  ===============================

The last rule is used, so ``rel_ready`` reaches the grant flops as well as the
pointer and the count. It has 1,176 - 640 - 35 = 501 ps inside the block
before derate, for a path from the upper edge to the gather channel about
100 um below it.

The read pointer selects the line at the 616 release outputs, which lie
along about 300 um of the upper edge, and each output has the same 501 ps
from the clock. Held in one flop, the pointer needed a tree of ten buffers
to reach them, and the outputs missed by 56.4 ps after placement in top run
31. It is therefore held in eight copies, each of which selects eight bytes
of data and mask (the last one the address as well) and stands beside its
own pins (section 7.4).

4.5 Copies of IN1
-----------------

IN1 is built as six copies, one for each slice group whose bus-edge pins lie
at the same x, each beside or between the pins that it drives. Each copy
holds the whole write, 623 bits (the 622 bits of the inbound write and the
merge enable taken at arrival), and the valid bits of its own slices, and
drives only those slices. Slices 4 and 6 are mirrored about x, so a column
of the right half has its pins at slice 2's x, and a copy's outputs need no
wire along a channel or the hub.

=====  ===========  ====================================  ======
Copy   Slices       Place                                 Flops
=====  ===========  ====================================  ======
A0     0            the hub, along slice 0's bus edge     624
A1     1            the hub, along slice 1's bus edge     624
B0     2, 4         the gather channel, left column       625
B1     3, 5         the gather channel, right column      625
C0     6            the lower channel, left column        624
C1     7            the lower channel, right column       624
=====  ===========  ====================================  ======

Beside the copies, the hub keeps the one-hot target of all eight slices,
the stream of the write in IN1 and the flag of a write whose count has not
yet risen (14 flops). The counts, the ordering hold and the close requests
read only these (rule 7, section 3.2). A target bit follows the rule of a
copy's valid bit below: it takes the hash target on a load, holds while its
slice's ``wr_ready`` is 0 and clears otherwise, so IN1 is empty when all
eight bits are 0. The load enable is IN0's valid, no ordering hold, and no
target bit set on a slice whose ``wr_ready`` is 0. The stream loads under
the load enable.

A copy's valid bit takes the target on a load, stays set while its slice's
``wr_ready`` is 0 and clears otherwise, so it equals the hub's target bit of
its slice. It has no clock gate and is cleared by the synchronous reset.
The data of a copy is gated by an enable of its own, which is 1 whenever
none of its valid bits waits on a ``wr_ready`` of 0. Such a copy reloads
IN0's write in every cycle in which it holds no stalled write, and its valid
bits decide whether a slice takes it, so its gate needs nothing from across
the die. IN0 stays in the hub and feeds the six copies over one set of 623
wires, which crosses the line between the halves once and then branches to
the right half's four copies. Synthesis would merge equal registers, such as
a copy's valid bit and the hub's target bit of its slice. Every flop of the
copies, the hub's target and the read pointer's copies is therefore marked
keep, and the placement stage stops unless each copy has its flop count of
the table above (8 for the target and 8 for the read pointer).

The placement stage puts each copy flop, with the inverters and buffers
before its slice pins, at the mean of those pins, held within its channel's
rows. The bus pins of slices 0 and 1 all lie at one height, so the flops of
copies A0 and A1 are dealt, in the order of their x, over eight heights
2.16 um apart below the hub's top, and those of copies B and C over five
heights 1.62 um apart about their channel's middle. Placed on one row
each, copy A and the left gather filled the five rows below the bus edges to
55 to 83% in top run 38, and nearly every violation of its detailed route lay
there (runs/top_run39.rst).

The copies change no cycle. A write is in IN1 in cycle 2 in every copy, and
each slice sees the same ``wr_valid`` as with one steer register, and the
same ``wr_`` values at every edge where its ``wr_valid`` is 1, so the latency
of section 12.3 stays at 9 cycles. While its ``wr_valid`` is 0, a slice's
``wr_`` bus can carry IN0's next write, which the slice ignores. The path from
IN0 to a copy crosses the die and has the budget given in section 12.1. A
copy's outputs are a row from its slices' pins and need hold delay at FF
(section 12.1). The copies add 3,128 flops to the 632 of one steer
register. The clock-tree stage of top run 32 repaired hold at FF with 2,937
buffers in the whole top, against the 11,214 repair buffers that the single
broadcast took in top run 25.

Up to top run 31, IN1 had three copies: A for slices 0 and 1 in the hub, B
for slices 2 to 5 and C for slices 6 and 7. Each stood at the mean of its
pins, between the columns, and each of its outputs ran about 84 um along the
hub or its channel to each column. With the slice's 15% of each layer kept
back, top run 31's global route overflowed by 9,967 in the gather channel's
left half, where the guides of the feed and of copy B's outputs were the
largest users, and the hub held a fifth of the detailed router's violations
along the bus edges of slices 0 and 1 (runs/top_run31.rst). Copies by
column take those outputs out of the length of the hub and of both
channels.

5 Memories
==========

Each slice has ten ``fakeregfile_64x64`` macros behind one wrapper module.
Eight hold the line data, eight bytes each, written with the byte enables as
the bit mask. Mask copy A is read and merged on hits. Mask copy B is rewritten
with copy A on every write and read at release. Only the first ``ENTRIES``
words are used. The macro's shipped Verilog has other ports, so the project
writes its own model. The macro's figures, taken from its LEF and Liberty, are
listed below.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Organization                        64 words of 64 bits, 1R1W, bit write mask
Size                                8.36 by 28 um
Signal pins                         208, all on the left edge on M4
Liberty                             typical only (0.7 V, 25 C), derated 10%
Clock to read data                  218 ps, before derate
Setup and hold of inputs            50 ps each, before derate
Power allowance                     2.5 mW above its Liberty power
==================================  ==========================================

The read and write clocks of each macro are gated by their enables, and the
clock gates hang on the register tree of the slice.

6 Sizes
=======

Every size in this section is an estimate until the first placement measures
it. Measured cell counts are recorded in the README's table and in runs/.

6.1 Slice
---------

The first estimate at ``ENTRIES`` = 32 is 6,700 flops and 20,000 cells per
slice. It does not itemize the output queue, whose four lines need 2,484
flops (section 4.4). The dependency and age matrices grow with the square of
``ENTRIES``, which brings the count near 24,000 cells at about 40 entries,
or at fewer once the queue is counted.

The requirements count cells as placed. After the first placement,
``ENTRIES`` is set within 24 to 48 to the value whose placed count lies
nearest 24,000 cells. The placed count is the standard cells after detailed
placement with scan, without taps and fill. Hold buffers on the 1,420 SRAM
inputs of a slice (142 for each macro) come later and are reported apart.

The first outline was drawn from an estimate of 4,750 um2 of cells after
repair, and the signed-off slice of run 27 had 5,288.5 um2 of cells and
taps. The ten macros take 10 x 8.36 x 28 = 2,340.8 um2. At 52% utilization
the core is (5,288.5 + 2,340.8) / 0.52 = 14,672 um2, which is drawn as
156.168 by 93.96 um (174 rows, 14,673 um2). With the core margins of 0.864
um at the sides and 1.08 um at the top and bottom, the slice is 157.896 by
96.12 um outside (15,177 um2).

6.2 Top
-------

The top's flops are estimated below.

====================================================  ======
Item                                                   Flops
====================================================  ======
IN0 skid buffer, two writes                            1,250
IN1, six copies and the hub's target (section 4.5)     3,760
Counts, 256 counters of 7 bits                         1,792
Release buffer, two lines of 616 bits                  1,232
Arbiter, grants, registers, crossings, synchronizers     300
Total                                                  8,334
====================================================  ======

With the 8-to-1 gather and the register logic, the first estimate was
16,000 cells, against the 18,000 of the requirements. Synthesis of the RTL
with three copies of IN1 measured 6,825 flops and 29,197 cells of the top's
own, itemized by unit below (top run 30).

=============================================  ======  ======
Unit                                           Cells   Flops
=============================================  ======  ======
Counts and merge reports (``u_pending``)       13,861   2,109
Inbound, IN0, IN1 and its copies               7,469    3,214
(``u_inbound``)
Release buffer and arbiter (``u_release``)     3,934    1,252
Column gathers                                 3,199        0
Registers and crossings                        646        240
Reset synchronizers                            88          10
Total                                          29,197   6,825
=============================================  ======  ======

With six copies of IN1 and eight of the read pointer, the synthesis of top
run 32 measured 8,708 flops and 32,958 cells of the top's own, 1,883 flops
and 3,761 cells more than the three copies of run 30. The planned count of
the top's own cells is therefore about 33,000 at synthesis. Placement removes the synthesis buffers and adds repair buffers,
which in top run 30 brought the count to 39,681 with 11,591 repair buffers,
and the clock tree and its repair to 44,032. The repair buffers serve the
long wires of the release port, the counts and the feed of the copies of IN1
across the die.

6.3 Die
-------

The outline follows from the slice. Two slices of 157.896 um with 5 um
margins and a 10 um channel give a half width of 335.8 um, and three rows
of 96.12 um with two channels, a margin and a 15 um strip give 328.4 um. The
larger, rounded up to 78 rows of 4.32 um, sets the height at 336.96 um, so
the outline is 673.92 by 336.96 um (227,086 um2 as a bounding box) less the
336.96 by 168.48 um notch, or 170,314 um2. The eight slices take 8 x 15,177
= 121,416 um2, which leaves 48,898 um2 for the hub, the channels, the strips
and the margins.

7 Floorplan
===========

7.1 Outline
-----------

The die is a 2:1 rectangle with its lower-left quarter removed for the
transaction-layer neighbour. It is drawn as a six-point polygon with corners
at (0, 168.48), (336.96, 168.48), (336.96, 0), (673.92, 0), (673.92, 336.96)
and (0, 336.96) um. Where
a step cannot take a polygon, the full rectangle is used with the notch
blocked for placement and routing.

7.2 Slices
----------

The slices stand in three rows with 10 um channels, each origin rounded
down onto the site, row and M3 to M5 track grids, which leaves 9.72 um
between neighbours. Their lower-left corners and orientations are given
below.

=====  ======  ======  ===========  ========  ==================================
Slice  x (um)  y (um)  Orientation  Bus edge  Bus edge faces
=====  ======  ======  ===========  ========  ==================================
0         4.8   216.0  R0           lower     the hub
1       172.4   216.0  R0           lower     the hub
2       340.0   216.0  R0           lower     the gather channel
3       507.6   216.0  R0           lower     the gather channel
4       340.0   110.2  MX           upper     the gather channel
5       507.6   110.2  MX           upper     the gather channel
6       340.0     4.3  MX           upper     the lower channel
7       507.6     4.3  MX           upper     the lower channel
=====  ======  ======  ===========  ========  ==================================

7.3 Top-level regions
---------------------

The top's own logic lies in the regions below.

===============  ==========  ==========  ==========================================
Region           x (um)      y (um)      Contents
===============  ==========  ==========  ==========================================
Hub              0 to 340    168 to 216  IN0, IN1 copies A0 and A1, the counts, the
                                         gather of slices 0 and 1
Gather channel   340 to 665  206 to 216  IN1 copies B0 and B1, arbiter, grant
                                         flops, the gathers of slices 2, 4, 6
                                         and of slices 3, 5, 7
Lower channel    340 to 665  100 to 110  IN1 copies C0 and C1
Release strip    340 to 665  312 to 337  release buffer, the join of the gathers,
                                         a buffer of each output of the gathers
                                         of the right half's columns
Upper strip      0 to 330    312 to 337  a buffer of each output of the gather
                                         of slices 0 and 1
Crossing strip   330 to 340  216 to 312  a buffer of each feed bit
Column channel   498 to 508  216 to 312  a buffer of each feed bit for the right
                                         column
===============  ==========  ==========  ==========================================

Cells stand one row (0.54 um) from a slice, which leaves the gather channel
8.6 um of rows. The 3.0 um strip between the notch and slices 4 and 6 has
no rows and is left to wires.

The feed from IN0 to the right half's copies of IN1 leaves the hub, crosses
the line between the halves once over slice 2 and comes down to both
channels on M7 at each column. Copies A0 and A1 stand along the bus edges
of slices 0 and 1, copies B0 and B1 in the gather channel and copies C0 and
C1 in the lower channel, each bit beside or between the pins that it
drives. All four bus edges
of slices 2 to 5 face the gather channel. Slices 6 and 7 reach it over slices 4 and 5 on M7, and slices 0 and 1
along the hub. The AHB-Lite registers and the fabric side of the crossings are
placed near the right short edge.

The 8-to-1 gather is built as one AND-OR gather for each slice column
(``wcb_top_gather``), which synthesis keeps as a module of its own, and a
3-input join for each bit. The first level of each gather therefore takes the
slices of one column only, and one wire per bit leaves each column. The joins
stand beside the slot flops that they load, in the release strip, so that no
gather output runs along the gather channel beside the inbound broadcast.
Each output of a column's gather rises over the column's upper slice on M7
to a buffer in the strip above it (the upper strip above slices 0 and 1,
the release strip above the right half's columns), and runs along the strip
to its join. Without those buffers on the right half's gathers, the
electrical repair split their outputs in the column channel between slices
2 and 3, the only rows beside their path, where 612 repair buffers stood in
trial 37x and the global route overflowed. The slot flops and the output multiplexers of the
release buffer stand in the release strip, below their pins.

7.4 Pins
--------

The pins are placed on the edges below.

+----------------------------------------------+--------------------------------------+
| Ports                                        | Edge                                 |
+==============================================+======================================+
| ``in_data``, ``in_be``                       | the notch's horizontal inner edge    |
|                                              | (the hub's lower edge)               |
+----------------------------------------------+--------------------------------------+
| ``in_addr``                                  | the notch's horizontal inner edge,   |
|                                              | between ``in_be`` and the inner      |
|                                              | corner                               |
+----------------------------------------------+--------------------------------------+
| ``in_stream``, ``in_relaxed``, ``in_valid``, | the notch's vertical inner edge,     |
| ``in_ready``, ``core_clk``, ``core_rst_n``   | within 5 um of the inner corner      |
+----------------------------------------------+--------------------------------------+
| ``rel_``                                     | the upper long edge, above slices 2  |
|                                              | and 3                                |
+----------------------------------------------+--------------------------------------+
| ``ahb_``, ``fabric_clk``, ``fabric_rst_n``   | the right short edge                 |
+----------------------------------------------+--------------------------------------+
| ``scan_``, ``test_mode``                     | the lower edge of the right half     |
+----------------------------------------------+--------------------------------------+

Pins on M5 keep out of the columns of the top's M5 supply straps, so a row
of them is slightly longer than its count at 0.48 um. The control pins stay
in the upper 5 um of the vertical edge, because their wires climb the 2.8 um
strip beside slice 4 to the hub, and 52 pins spread 25 um down that edge
overflowed its global-route cells by 85.

The release pins run from left to right at 0.48 um: ``rel_valid`` and
``rel_ready``, then each byte's eight data bits followed by its mask bit,
and then the 40 address bits. Each copy of the read pointer (section 4.4)
therefore drives 72 outputs along 35 um, and the last one 112 along 54 um.

7.5 Wiring budget
-----------------

The top's buses meet the slices at two vertical cuts, x = 340 um where the
right half begins and x = 502 um between its columns, each in bands. A
slice leaves only M6 for horizontal wires and M7 for vertical ones over it,
and the channels and strips have every layer. The tracks of a band are its
height over a slice on M6, and its height in a channel or strip on M2 (39
nm, the router's pitch), M4 (48 nm) and M6 (64 nm). These are the
capacities that the global router gives since it builds its grid on the
route view of the slice (section 7.7): top run 30 read 4.62 million M6
resources against 4.64 million on M7 at the same pitch.

The wires planned across each band are given below.

===========================  ========================================  =====
Band                         Buses                                     Wires
===========================  ========================================  =====
x = 340 um, hub and gather   close requests, merge reports, grants,      150
channel, y = 168 to 216      ``wr_ready``, configuration and resets
x = 340 um, over slice 2,    feed of copies B0 to C1                     623
y = 216 to 312
x = 340 um, upper strip,     gather output of slices 0 and 1             621
y = 312 to 337
x = 502 um, over slices 2    feed of copies B1 and C1                    623
and 3, y = 216 to 312
x = 502 um, release strip,   gather output of slices 0 and 1 east of     350
y = 312 to 337               the cut (about 310), release controls
x = 502 um, gather channel   arbiter controls                             12
x = 502 um, lower channel    none                                          0
===========================  ========================================  =====

The tracks of each band by layer, and the share of them that the planned
wires take, are given below. A band is planned within 80% of its tracks.
Over a slice only M6 counts, and in a strip the share is of M2, M4 and M6
together, since few cells stand in the upper strip.

===========================  =========  =====  =====  =====  =====
Band                         Height     M2     M4     M6     Share
===========================  =========  =====  =====  =====  =====
x = 340 um, hub                   47.5  1,218    990    742     5%
x = 340 um, over slice 2          96.1     --     --  1,502    41%
x = 340 um, upper strip           24.8    636    517    388    40%
x = 502 um, over slices           96.1     --     --  1,502    41%
x = 502 um, release strip         24.8    636    517    388    23%
x = 502 um, gather channel         9.7    249    202    152     2%
x = 502 um, lower channel          9.7    249    202    152     0%
===========================  =========  =====  =====  =====  =====

The feed runs on M6 over slices 2 and 3 and comes down on M7 at each
column, where the copies of both channels stand above each other. Each bit
is buffered in the crossing strip, between slices 1 and 2, and again in the
column channel, between slices 2 and 3, for the right column, at the same
height, because no row lies under its route over the slices. The right
column's branch would otherwise reach about 330 um of M6 and 300 um of M7
from one buffer. Over a slice column M7 has 2,436 tracks (155.9 um at 64
nm), 2,071 of them with 15% kept back. Each column carries 623 feed wires
down over its upper and middle slices, 621 gather outputs up over its upper
slice to the release strip, and 621 outputs of its lower slice up over its
middle slice to the gather channel, so either slice of the column carries
1,244 vertical wires, 60% of its M7 tracks. Over slices 0 and 1 M7 carries
the 621 risers of the left gather, 13% of their 4,872 tracks.

Up to top run 31 the right half had one copy of IN1 in each channel,
between the columns, whose 1,252 outputs ran along the channels in both
directions. Those wires did not fit the channels' own rows (454 tracks on
M2 and M4) and came down to the bus edges over the neighbouring slices.
The top's global route gave the router every track (no layer adjustment),
where the slice's keeps 15% of each layer back, and the top's detailed
route stalled at about 72,000 to 74,000 violations from its second round
(runs 30 and 31). Routed globally with the slice's 15% on top run 31's
clock tree, the top overflowed by 9,967 (M7 4,158, M5 1,902, M6 1,725),
nearly all within x = 380 to 510 um and y = 190 to 230 um, the gather
channel's left half with the edges of slices 2 and 4 (runs/top_run31.rst).
The feed and copy B's outputs held the most guides there. On the guides of
that route the detailed route read 56,040 and 32,609 violations after two
rounds, so the top's global route keeps 15% of each layer back as the
slice's does, and the copies are split by column (section 4.5). With the
copies by column, the feed's column buffers, the risers of the left gather
and the release cells in their strip, the same global route overflowed by
106 in top run 36, 63 of it in the column channel between slices 2 and 3
(runs/top_run32.rst). With risers on the outputs of every column's gather
(section 7.3), top run 37's global route had no overflow
(runs/top_run37.rst).

7.7 Route view of the slice
---------------------------

The global router halves the capacity of M6 over every gcell where a block
has an M5 obstruction, because the pad of the M6 to M7 via makes M6 a
transition layer for it (runs/top_m6_capacity.rst). The top's full global
routes are therefore made with the slices on a copy of their abstract
without the M5 obstruction (``wcb_slice_route``), while an obstruction of
the top keeps M5 closed over each slice. Every database that a stage writes
holds the real abstract.

7.8 Slice floorplan
-------------------

The eight data macros stand in one row along the bus edge, 19.494 um apart,
each with a 10 um pin channel on its left, where all of its signal pins are.
The row takes 155 um of the 156 um edge, and 1.1 um of rows separates each
macro from the next channel. The bit-slice registers of each
data macro (the S0, S1 and output queue bits of its eight bytes) lie in its
channel, and output queue bits that do not fit are placed directly behind it.
These are 432 flops per data macro, about 158 um2 against the channel's 280
um2. The two mask macros have no bus pins. They stand against the far edge
(y = 66.96 um, R0), copy A behind data macro 0 and copy B behind data macro
7, each with open space on its pin side. The macros block M1 to M4, and the
slice has no horizontal layer above them, so a macro inside the slice is a
28 um wall for horizontal routes. Placed side by side just above the data
row, the two overflowed in global routing, in the 2 um gap between the macro
rows and in the channel between the pair. Behind data macros 2 and 5, each
formed a column with its data macro, and after the clock tree every
horizontal route across those columns had to pass the 32 um between them,
where global routing overflowed. At the two ends few routes cross them. The
entry array, the matrices and the picker
fill the rest. M5 is blocked over the last 0.5 um of each macro's right
edge for the final route, because each macro's M4 supply stripes end 0.096
um inside that edge and a via dropped there from M5 shorts to them.

The ``wr_`` and ``out_`` data pins of the slice sit on the bus edge beside
their macro. The clock pin sits at the middle of a short edge, which is the
same place in R0 and MX.

8 Clocks
========

The clocks and their loads are listed below.

==============  ========  =======  ==============================================
Clock           Function  Shift    Loads
==============  ========  =======  ==============================================
``core_clk``    850 MHz   100 MHz  hub, eight slice clock pins, copies of IN1
                                   in the channels, arbiter and gather,
                                   release buffer, core side of the crossings
``fabric_clk``  400 MHz   100 MHz  AHB-Lite registers, fabric side of the
                                   crossings
==============  ========  =======  ==============================================

The core clock enters at the notch's inner corner, and its trunk bends around
the notch to the hub, the eight slice clock pins, the gather and the port
registers. The top's registers are grouped into taps by region (the hub,
the release strip, each channel row and the right edge by slice row) and by
gated or free clock, within 120 um and 900 sinks. A tap whose group took in
both right-hand channels, 107 um apart, gave 121 ps of clock slew in top
run 38. Core-domain skew across the hierarchy must stay within 100 ps, so
the top's tree is balanced against the slice's own insertion delay as given by
its timing model. Inside the slice every SRAM clock pin sits behind its own
clock gate, and the tree builder balances those gates with the flops' gates
on one tree, so the SRAM pins arrive among the flops and are not balanced
apart. A gate is clocked ahead of its flops, so every gate enable comes from
a register. The S0 input registers therefore load whenever the registered
``wr_ready`` is 1, and ``wr_valid`` reaches only the S0 valid flop. Gated by
the acceptance itself, the enable from the pins missed its setup by 210 ps
after the first clock tree. The slice's tree is built with M5's wire figures and without wide
spacing on its root nets, which the slice's routing cannot spare. No leaf
net of the slice's tree reaches across an SRAM to a register when a leaf of
the same gate stands on the register's side within 40 um, because such a
net must pass under the SRAM and back over its edge.

Configuration moves from the fabric to the core domain, and occupancy back,
each over a four-phase request and acknowledge loop that runs continuously,
with two-flop synchronizers. The data of each crossing is held while it is
sampled, and its path is bounded by a maximum delay of one core period.

9 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Two more cleared stages stretch a short pulse,
and a last register without a clear takes the chain on the next rising edge,
so the synchronized reset both rises and falls just after a clock edge and
lasts at least four cycles. All other flops reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. The last register of the core
synchronizer resets every core flop, in the top and in the slices, so the
whole domain enters and leaves reset on one edge. The clocks must run for at
least six edges after the assertion.

``in_ready`` and ``rel_valid`` are gated by the output of the core
synchronizer, and ``ahb_hreadyout`` by that of the fabric synchronizer. That
output is the register which resets every flop of the domain, so each port
falls just after the first edge that follows the assertion, which is the edge
before the one at which the logic behind it is reset. No port accepts a
transfer at an edge where its logic is reset, and no port output changes
between clock edges, which a partner that samples it at its own edge would
see as an asynchronous signal. A transfer completed at the first edge is
taken and then discarded with the rest of the domain's state. A reset of one
domain alone has the effects below, and the crossings agree again one round
trip after it ends.

+---------------+---------------------------------+---------------------------------+
| Item          | Core reset alone                | Fabric reset alone              |
+===============+=================================+=================================+
| Ports         | ``in_ready`` and ``rel_valid``  | ``ahb_hreadyout`` falls after   |
|               | fall after the first edge and   | the first edge and stays 0      |
|               | stay 0 until the synchronized   | until the synchronized reset    |
|               | reset ends.                     | ends.                           |
+---------------+---------------------------------+---------------------------------+
| State         | Every write in the block is     | The AHB-Lite registers return   |
|               | discarded and every line is     | to their reset values.          |
|               | lost. The counts return to 0 on |                                 |
|               | the same edge as the slices.    |                                 |
+---------------+---------------------------------+---------------------------------+
| Configuration | The core copies of              | The core copies take the reset  |
|               | ``STREAM_ENABLE`` and           | values after one round trip.    |
|               | ``MERGE_TIMEOUT`` return to     |                                 |
|               | their reset values, then take   |                                 |
|               | the fabric values after one     |                                 |
|               | round trip of the crossing.     |                                 |
+---------------+---------------------------------+---------------------------------+
| Other domain  | The fabric domain runs on and   | The core domain runs on, and no |
|               | keeps its registers.            | write or line is lost.          |
|               |                                 | ``OCCUPANCY`` is valid again    |
|               |                                 | one round trip after the        |
|               |                                 | release.                        |
+---------------+---------------------------------+---------------------------------+

The raw reset pins reach only the asynchronous clears of the first four
synchronizer stages. They are constrained as asynchronous inputs, with a
maximum delay of one core period and no hold check, each with its written
reason.

10 Scan
=======

Every flop except the reset synchronizers is scanned. The chains are listed
below.

========  ==============  ======================================================
Chains    Clock           Path
========  ==============  ======================================================
0 to 31   ``core_clk``    top chain *k* passes through chain *k* mod 4 of
                          slice *k* / 4 (rounded down) and through a share of
                          the top's core flops
32        ``fabric_clk``  the top's fabric flops
========  ==============  ======================================================

Each slice has four chains of 1,851 or 1,852 flops (7,405 in all), stitched
after placement. The flops are split into four vertical strips, one for each
chain in the order of its pins along the bus edge, and within a strip the
flops behind one clock gate are stitched together, so that neighbours on a
chain share a branch of the clock tree. Every hop goes from QN to SI, so a
chain inverts at each flop, and its last flop drives ``scan_out`` through a
buffer. No chain
ends on the first stage of a synchronizer. ``scan_en`` selects shift and opens
the clock gates, and ``test_mode`` holds the reset synchronizers released
during test. Both clocks run at 100 MHz in shift.

At the top ``scan_en`` reaches about 8,700 scan flops (5,563 before the copies
of IN1) and the clock gates of both
domains. Its input delay cannot count from the core clock's mean arrival,
which lies near 800 ps at SS once the top's tree is balanced against the
slices, since the bound into the fabric domain would then be missed before
any wire. In function it is an asynchronous input, like the resets, bounded
by one core period from the port with no hold check. It must be 0 there.

The core domain's enable is distributed as a tree of its own, built after
stitching. Its loads are halved by location until a group holds at most 24
pins, each group gets a BUFx4 at its centre, and the buffers are grouped by
eight under BUFx12 buffers up to the port. The fabric domain's flops and
gates take a branch of their own from a buffer at the port.

11 Power
========

The grid of each level is listed below.

===========  ==========  ======================================================
Level        Layers      Use
===========  ==========  ======================================================
wcb_slice    M1, M2      standard-cell rails
wcb_slice    M5          straps, which are the slice's supply pins
wcb_top      M1, M2, M5  rails and straps in the top's own cell areas
wcb_top      M8, M9      meshes over the whole outline, with via stacks from
                         M8 down to the slice straps
===========  ==========  ======================================================

The top's M5 straps are 0.312 um wide and 10.8 um apart for each rail. In
the gather channel one M8 strap of each rail runs along a row edge, so the
far rows draw their current along 5 um of M5, and straps of 0.12 um dropped
up to 37 mV there under the workload. The channels' straps must reach the
rails of the rows next to each slice: with a 0.54 um halo around the slices
in the grid as well as in the rows, the lower channel's VSS straps began
above its lowest VSS rail, which was then fed only from the channel's ends
(4.73% in the flow's estimate on top run 30's placement). The grid has no
halo around the slices, and the same placement then read 1.84% on VSS
(runs/top_run31.rst). Each via stack from a top M5 strap to M8 has at most
seven rows of cuts, so that its M6 landing is 0.52 um tall. The deck allows
M6 at most 0.64 um across its direction, and stacks over the whole 1.6 um
strap width gave 457 markers in top run 38's sign-off.

The top is fed through bump footprints, a 16 um pad every 50 um for each rail,
each feeding the M9 straps that it covers. The outline holds about 60 such
sites per rail. Each SRAM counts 2.5 mW above its Liberty power, 200 mW for
the 80 macros. Sixty macros lie in the two macro bands of the upper rows, so
the M8 and M9 widths come from a first grid analysis at the workload's power,
wider over those bands, and that analysis confirms the split of the IR-drop
limit below.

=======  =====  ===============
Level    Share  At 0.7 V (TT)
=======  =====  ===============
Slice    0.5%   3.5 mV
Top      2.5%   17.5 mV
Total    3.0%   21.0 mV
=======  =====  ===============

12 Budgets and margins
======================

12.1 Slice boundaries
---------------------

Each path that crosses a slice boundary is timed in two parts, each with the
5% late derate applied to its own delays. Together the parts must fit one core
period less the 35 ps setup uncertainty and the 100 ps of skew allowed across
the hierarchy, which leaves 1,176 - 35 - 100 = 1,041 ps. The slice constraints
set each port delay to the top's part plus the 100 ps of skew, counted from the
mean clock arrival at the slice registers. The top takes the larger share
wherever its part crosses the die, because the close requests from the hub
reach all eight slices and every slice output runs to the gather, the counts
or the arbiter. The table gives the split that the slice constraints use.

=============================  ========  ==========  ==========
Slice ports                    Top part  Slice part  Port delay
                               (ps)      (ps)        (ps)
=============================  ========  ==========  ==========
``wr_``, ``close_`` inputs     781       260         881
``scan_in``                    781       260         881
``cfg_merge_timeout``          641       400         741
``core_rst_n``                 641       400         741
``out_pop``                    541       500         641
Outputs, all from flops        841       200         941
=============================  ========  ==========  ==========

The ``wr_`` and ``close_`` inputs go straight into the S0 and close registers,
so 260 ps covers a pin-to-flop path with its setup. ``out_pop`` reaches the
head load enable, the valid bits, the slot pointers and the held count of the
output queue, which needs the most room inside the slice. For hold, the top
must keep at least 120 ps on every input path, the 100 ps of skew and the
20 ps minimum input delay of the slice constraints.

Two top paths of the copies of IN1 (section 4.5) cross the die within one
cycle. IN0 to the right half's copies runs 200 to 650 um from the hub to the channels
with the ``in_data`` and ``in_be`` pins in the slices' byte order, and has
1,176 - 35 = 1,141 ps less clock-to-output, setup and the 5% derate, because
the skew between two of the top's own registers is the tree's, not the
hierarchy's. The ``wr_ready`` of a slice reaches the hub's load enable and,
through it, the valid bits of every copy within its 841 ps top part. Each
copy output needs the 120 ps of hold above. A copy stands within about 10 um
of its pins, so its outputs have almost no wire delay of their own, and each
output is padded at the copy, ahead of the branch to its slices.

In shift mode every slice port has 3.0 ns outside the slice, as the top ports
have, which leaves either part far more than it needs. Flat timing of both
netlists with their parasitics judges the cross-boundary paths and the 100 ps
skew.

12.2 Margin for the kit update
------------------------------

Closure aims at 25 ps of setup slack at the slow corner, so that the kit
update can be absorbed by ECO without moving a pin, a macro or a slice
outline. As an estimate, if wire capacitance is a third of the load on the
worst paths and load-dependent delay is half of each stage, a 10% rise on M1
to M3 adds 1,141 x 0.5 x 0.33 x 0.10 = 19 ps to a full-period path, and a 6%
rise on M4 to M7 adds 11 ps. The slower replacements for banned cells are
recovered by resizing in the ECO. Slice run 30 measured the wire
capacitance alone on its final database: setup at SS fell from +31.8 to
+10.5 ps, a loss of 21.3 ps, so the 25 ps margin stands.

12.3 Latency
------------

The full-line write of section 4.1 reaches the pins in cycle 9 against the
limit of 10. One more register stage may be added on the inbound broadcast or
on the release gather, but not two.

12.4 Throughput
---------------

The inbound port takes one write per cycle while no strongly ordered write
waits and no slice is nearly full. The release port gives one line per cycle
with the grant rule of section 4.4, and a single slice can supply that rate
with its four-line output queue. On the workload of section 14, three lines in
four are written whole and one in four as four 16-byte writes, which is four
lines for seven writes. The goal of 950 writes per 1,000 cycles therefore
needs 950 x 4 / 7 = 543 lines per 1,000 cycles, below the release rate with
margin. The grant rules that wait for the buffer's count would allow only
667 or 500 (section 4.4).

The measured figures for timing, throughput and latency are recorded in the README's table
and in runs/.

13 Kit update by ECO
====================

After sign-off the kit release arrives with the changes below. The update is
applied to the kit by script, and both frozen levels are closed to the same
targets by ECO in ``wcb_slice_eco`` and ``wcb_top_eco``. No banned instance
may remain, and no pin, macro or slice outline may move. The frozen RTL and
scripts stay as they are, so that make rebuilds the frozen database.

+------------------------+------------------------------+-----------------------------+
| Change                 | Cells or layers              | Effect on the frozen levels |
+========================+==============================+=============================+
| Banned inverters and   | INVxp33, INVxp67, HB1xp67 to | Each instance is replaced   |
| buffers below x1 drive | HB4xp67, in every Vt         | by an x1 or larger cell.    |
|                        |                              | The hold buffers lose delay |
|                        |                              | at FF, as shown below.      |
+------------------------+------------------------------+-----------------------------+
| Banned four-input NAND | NAND4xp25, NAND4xp75,        | Each instance is rebuilt    |
| and NOR                | NOR4xp25, NOR4xp75, in every | from two-level gates, which |
|                        | Vt                           | adds a stage.               |
+------------------------+------------------------------+-----------------------------+
| Banned AOI and OAI     | AOI222, AOI33, AOI321,       | Each instance is rebuilt    |
| with six or more       | AOI322, AOI331, AOI332,      | from smaller AOI, OAI, AO   |
| inputs                 | AOI333 and the OAI cells of  | and OA cells.               |
|                        | the same forms, in every Vt  |                             |
+------------------------+------------------------------+-----------------------------+
| Banned SLVT flops      | every flop of the SLVT       | Each flop moves to LVT,     |
|                        | library                      | with a longer               |
|                        |                              | clock-to-output delay.      |
+------------------------+------------------------------+-----------------------------+
| Wire capacitance       | M1 to M3 up 10%, M4 to M7 up | Every net is slower, and    |
|                        | 6%, per unit length, in the  | the longest top-level wires |
|                        | extraction rules and the     | lose most.                  |
|                        | layer RC                     |                             |
+------------------------+------------------------------+-----------------------------+

The banned cells in the frozen slice of run 30 are counted below by
``make check-banned-slice``.

=========================================  =========
Class                                      Instances
=========================================  =========
Inverters below x1                                 0
Buffers below x1 (``HB4xp67``)                 2,219
Four-input NAND and NOR                            0
AOI and OAI of six or more inputs                  0
SLVT flops                                         0
=========================================  =========

Hold repair is the part of the update that the setup margin does not cover.
At FF with 10 ps input slew, HB4xp67 gives about 38 ps at 0.72 fF and BUFx2
about 14 ps at 1.44 fF, so a hold path repaired with one HB4xp67 loses about
24 ps or more when that cell is replaced. No legal cell of x1 drive or more
has that delay alone, and the requirements bound only the SLVT share, so
RVT is the ECO's hold delay cell: each LVT ``HB4xp67`` becomes two
``BUFx2_ASAP7_75t_R`` (14 to 17 ps each at FF into 1.44 to 2.88 fF), the
first in the old cell's place (two sites narrower) and the second beside
it, three sites more than the old cell. The nine SLVT ones, which the setup
trim had swapped for speed, become two LVT ``BUFx2``. Hold is then repaired
again with ``BUFx2_ASAP7_75t_R`` as the only RVT cell that repair may use,
and every standard cell may move in legalization, so that the new cells go
beside the ones that they serve; macros, pins and the outline stay fixed.
ECO 1 of slice run 30 used three LVT ``BUFx2`` per cell with the frozen
cells locked, and its global route overflowed where the chains were
legalized (runs/slice_eco1.rst). ECO 2 to 5 used the rule above
(runs/slice_eco2.rst). The slice's ECO routes the whole slice again on the
new placement, so its nets are not the frozen ones: a second stage extracts
the ECO's routes, buffers any net whose loads are over the slew limit,
repairs setup and hold there with the new and resized cells and the cells
within 5 um of them free to move, and routes again on the guides. The
first stage's legalization is followed by detailed placement improvement.
On slice run 31 this flow does not close: the pin channels between the data
SRAMs are full, the three more sites of each replacement there push cells
10 to 15 um along them, and the improvement that pulls them back shortens
the clock nets, which lowers the mean arrival that the output budgets are
set against (runs/slice_eco4.rst, runs/slice_eco5.rst). ECO 5 passed the slice's sign-off checks with
3,021 cells added and none removed; its figures are in the ECO note (ECO
Note, section 2).

14 Verification
===============

The ordering rules are model-checked with Murphi (rumur) by ``make model``,
outside CI, in two models. The message model has two streams, two slices,
three entries in each, two addresses and two bytes per line, and admits a
write whenever an entry is free. The pipeline model runs IN0, IN1, the counts
and one slice of three entries cycle by cycle, with the design's ``wr_ready``
threshold of one and with the stalls and bypasses of section 4.3 and no
others. A transaction-level reference model predicts the memory image and
checks each released line against rules 1 to 7.

The self-checking top-level testbench prints the figures below. The workload
run has 32 streams of relaxed writes, with three lines in four written whole
and one in four as four 16-byte writes, ``rel_ready`` held at 1, for 20,000
cycles.

=============================  ============  ==========================================
Figure                         Goal          Run
=============================  ============  ==========================================
``relaxed_writes_per_kcycle``  at least 950  workload
``full_line_latency_cycles``   at most 10    one full-line write into an idle block
``flagged_writes_per_kcycle``  recorded      each stream sends 16 relaxed lines, then a
                                             strongly ordered flag
``strong_writes_per_kcycle``   recorded      one stream, every write strongly ordered,
                                             changing slices
=============================  ============  ==========================================

The results of the models and of the testbench are recorded in the README's
table and in runs/.
