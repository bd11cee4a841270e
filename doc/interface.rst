=======================
Analcime-WCB Interface
=======================

1 Overview
==========

Analcime-WCB accepts no-snoop posted writes of up to 64 bytes from the link's
transaction layer, combines writes to the same 64-byte line, and releases whole
lines with a byte mask to the coherent mesh. It keeps the ordering that the
writes' relaxed-ordering bits ask for. A configuration port on the fabric clock
sets the merge timeout and the per-stream merge enables, and reads the
occupancy of each slice.

All ports of the core domain are sampled and driven on the rising edge of
``core_clk``. The AHB-Lite port is on ``fabric_clk``, which is asynchronous to
``core_clk``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports.

==================  =========  ============================================================
Port                Direction  Description
==================  =========  ============================================================
``core_clk``        in         Core clock, 850 MHz (1.176 ns)
``core_rst_n``      in         Core reset, active low, asynchronous assertion
``fabric_clk``      in         Fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``
``fabric_rst_n``    in         Fabric reset, active low, asynchronous assertion
``scan_en``         in         Scan shift enable, which also opens every clock gate
``test_mode``       in         Holds both reset synchronizers released (0 in function)
``scan_in[32:0]``   in         Scan chain inputs (chains 0 to 31 core, 32 fabric)
``scan_out[32:0]``  out        Scan chain outputs
==================  =========  ============================================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. Both clocks
must run for at least six rising edges after their reset is asserted, and a
reset pulse may be shorter than a cycle (section 7).

2.2 Inbound write port
----------------------

The inbound port takes one write per ``core_clk`` cycle. A write is accepted
at a rising edge where ``in_valid`` and ``in_ready`` are both 1. ``in_ready``
does not depend on ``in_valid`` in the same cycle. The port has the signals
below.

===================  =========  ============================================================
Port                 Direction  Description
===================  =========  ============================================================
``in_valid``         in         A write is offered
``in_ready``         out        The block accepts a write at the next rising edge
``in_data[511:0]``   in         Write data, byte *i* is ``in_data[8*i+7:8*i]``
``in_be[63:0]``      in         Byte enables, bit *i* enables byte *i*
``in_addr[39:0]``    in         Line address (byte address bits 45:6)
``in_stream[4:0]``   in         Stream (ordering domain), 0 to 31
``in_relaxed``       in         1 for a relaxed write, 0 for a strongly ordered write
===================  =========  ============================================================

The offered write must stay unchanged while ``in_valid`` is 1 and
``in_ready`` is 0. ``in_valid`` may fall before the write is taken, which
withdraws it. A write with every byte enable clear is accepted and takes
part in ordering like any other write. When it starts a line, that line
leaves with an empty byte mask.

2.3 Release port
----------------

The release port delivers at most one line per ``core_clk`` cycle. A line is
transferred at a rising edge where ``rel_valid`` and ``rel_ready`` are both 1.
``rel_valid`` does not depend on ``rel_ready`` in the same cycle, and once
``rel_valid`` is 1 the line stays unchanged until it is transferred, or until
the first ``core_clk`` rising edge after a core reset is asserted. The port
has the signals below.

====================  =========  ============================================================
Port                  Direction  Description
====================  =========  ============================================================
``rel_valid``         out        A line is offered
``rel_ready``         in         The mesh accepts the line at the next rising edge
``rel_data[511:0]``   out        Line data, byte *i* is ``rel_data[8*i+7:8*i]``
``rel_mask[63:0]``    out        Byte mask, bit *i* is 1 where byte *i* was written
``rel_addr[39:0]``    out        Line address
====================  =========  ============================================================

Bytes whose mask bit is 0 carry no defined value.

2.4 AHB-Lite configuration port
-------------------------------

The configuration port is an AHB-Lite slave on ``fabric_clk``. It has no wait
states and never gives an error response. Its signals are listed below.

====================  =========  ============================================================
Port                  Direction  Description
====================  =========  ============================================================
``ahb_hsel``          in         Slave select
``ahb_haddr[11:0]``   in         Byte address
``ahb_htrans[1:0]``   in         Transfer type, NONSEQ (2) and SEQ (3) start a transfer
``ahb_hwrite``        in         1 for a write
``ahb_hsize[2:0]``    in         Transfer size, ignored (every transfer is a word access)
``ahb_hwdata[31:0]``  in         Write data, in the data phase
``ahb_hready``        in         Previous transfer complete (bus HREADY)
``ahb_hreadyout``     out        This slave's HREADY, 1 except while the fabric domain is in
                                 reset
``ahb_hrdata[31:0]``  out        Read data, in the data phase
``ahb_hresp``         out        Always 0 (OKAY)
====================  =========  ============================================================

An address phase is taken at a rising edge of ``fabric_clk`` where
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. The data phase is
the following cycle. A write updates the register at the end of its data
phase. A read returns the register's value on ``ahb_hrdata`` during its data
phase. ``ahb_haddr[1:0]`` is ignored. A read from an address with no register
returns 0, and a write to it has no effect.

3 Registers
===========

The registers below are on the AHB-Lite port. Fields not listed read as 0 and
ignore writes.

=========================  ======  ======  ==========  ================================================
Register                   Offset  Access  Reset       Fields
=========================  ======  ======  ==========  ================================================
``STREAM_ENABLE``          0x000   RW      0xFFFFFFFF  Bit *s*: writes of stream *s* may merge
``MERGE_TIMEOUT``          0x004   RW      0x00000010  [7:0] timeout in units of 16 core cycles
``OCCUPANCY0`` to ``7``    0x010   RO      0x00000000  [5:0] lines held in the entries of slice *k* (a line
                                                       picked for release no longer counts), at 0x010 + 4*k
=========================  ======  ======  ==========  ================================================

``STREAM_ENABLE`` and ``MERGE_TIMEOUT`` are held in the fabric domain and
copied to the core domain continuously. A new value reaches the core domain
within 16 fabric cycles plus 8 core cycles of the write's data phase.
``STREAM_ENABLE`` is taken when a write is accepted and ``MERGE_TIMEOUT`` when
its line is allocated. Writes accepted after that delay use the new value.
``OCCUPANCY`` is copied the other way in the same manner, so a read shows a
value that was true within the same delay.

4 Slice selection
=================

Each line address belongs to one of eight slices. The slice number is the XOR
of the address's 3-bit groups (bits 2:0, 5:3 and so on up to 38:36), with bit
39 XORed into bit 0 of the result. Writes to one line address therefore always
reach the same slice.

5 Combining and ordering
========================

5.1 Lines
---------

Each slice holds *E* lines (``ENTRIES``, 33 in this release). A line has an address, a stream, a byte mask and the
bytes written to it. A line is *open* while it can take further writes and
*closed* once it cannot. A closed line never reopens. Lines leave through the
release port in an order that keeps the rules of section 5.3.

5.2 Merging
-----------

A write merges into (hits) a line when all of these hold:

- the line is open,
- the line has the same address and stream,
- the write's stream has its ``STREAM_ENABLE`` bit set,
- the write is relaxed.

A merged write's enabled bytes replace the line's bytes, and its byte enables
are ORed into the line's mask. A write that does not merge allocates a new
line holding only its own bytes.

A line closes when any of these happens:

- its mask becomes all ones (at once for a full-line write that allocates
  it, and two cycles after a merge fills it, so the line also takes the
  writes of its stream that reach its slice in those two cycles),
- its merge timer expires (section 5.4),
- a strongly ordered write of its stream allocates a line in its slice,
- a later write to its address allocates a line (of any stream),
- its stream's ``STREAM_ENABLE`` bit is clear when the line is allocated,
- the block holds a strongly ordered write of its stream that waits for other
  slices (section 5.3),
- its slice is nearly full, and it is the slice's oldest open line
  (section 5.5).

5.3 Ordering rules
------------------

The block keeps these rules, which a checker can test at the release port:

1. A strongly ordered write (``in_relaxed`` = 0) leaves only after every write
   of its stream accepted before it has left. A write has left when a line
   holding it (or holding bytes that overwrote all of it) has been transferred.
2. Relaxed writes may pass, and be passed by, any other write, except as rule 4
   requires.
3. A write never merges into a line that was allocated before a strongly
   ordered write of the same stream that was accepted before the write.
4. Bytes leave as last written. For each byte address, the lines that carry the
   byte leave in the order of the writes that wrote it, and each carries the
   value of the latest write to that byte that it holds.
5. Every accepted write leaves, while ``rel_ready`` is asserted often enough
   and no reset is asserted. With ``rel_ready`` held at 1, a line leaves at
   most 16 (*T* + 1) + 8 *E* + 32 cycles after its first write was accepted,
   where *T* is the largest ``MERGE_TIMEOUT`` used by this line or by any
   line that holds a write accepted before its first write, and *E* is the
   number of lines per slice. The first term bounds the time until the line
   closes, and the second the lines of all slices that can be ahead of it at
   the release port.

A write merges whenever section 5.2 lets it. Only where a closing that the
ports do not show exactly may have happened (a timeout, a nearly full slice or
the close requests of a waiting strongly ordered write) may either grouping be
seen.

A strongly ordered write holds the inbound port while any other slice still
holds an earlier write of its stream. While it waits, every open line of its
stream in every slice closes, so the wait ends without the merge timeout. The
hold stalls every stream.

5.4 Merge timer
---------------

A line's timer is loaded from ``MERGE_TIMEOUT`` when the line is allocated. A
merge does not reload it, so a line that keeps taking merges still closes
when its timer runs out. A free-running counter in each slice gives a tick
every 16 core cycles, and each tick decrements every open line's non-zero
timer. An open line whose timer is 0 closes. With ``MERGE_TIMEOUT`` = 0 a line
closes in the cycle after its allocation, so it can take at most the writes
that reach it in that cycle.

5.5 Nearly full slice
---------------------

A slice stops taking writes (its internal ready falls) when it has one free
entry or none. The one write that can still reach the slice after that takes
the last entry, so all *E* entries can hold lines. In every cycle in which the
slice has one free entry or none, its oldest open line closes, so the slice
drains without waiting for a timeout. A write to a slice that cannot take it
waits in the top and stalls the inbound port.

6 Timing at the ports
=====================

6.1 Latency
-----------

A write with all 64 byte enables set, accepted when the block is idle and
``rel_ready`` is 1, is offered on the release port 9 cycles after it was
accepted. Counting the cycle in which ``in_valid`` and ``in_ready`` are both 1
as cycle 0, ``rel_valid`` is first 1 in cycle 9, and the line is transferred
at the end of cycle 9.

6.2 Throughput
--------------

The inbound port accepts one write per cycle while no strongly ordered write
waits and no slice is nearly full. The release port delivers one line in
every cycle while ``rel_ready`` is held at 1 and closed lines wait in the
slices, so a stream of full-line writes at one per cycle leaves at one line
per cycle. When a stall ends, ``in_ready`` is 1 again within 4 cycles after
the last line that the waiting write depends on is transferred, or after its
slice has room again.

6.3 Where requests meet
-----------------------

The outcome when two requests meet on one address or resource is given below.

+--------------------------------------+------------------------------------------------------------+
| Case                                 | Outcome                                                    |
+======================================+============================================================+
| Two relaxed writes, one line and     | The second merges if the line is still open. Otherwise it  |
| stream                               | allocates a new line, which leaves after the first.        |
+--------------------------------------+------------------------------------------------------------+
| Same line, different streams         | Never merged. The later write's line leaves after the      |
|                                      | earlier one, and carries its own bytes.                    |
+--------------------------------------+------------------------------------------------------------+
| Strongly ordered write behind lines  | The write waits at the inbound port until the other        |
| in other slices                      | slices' lines of its stream have left. Open lines of its   |
|                                      | stream close while it waits.                               |
+--------------------------------------+------------------------------------------------------------+
| A line picked for release and an     | The entry is reused only after the released line's         |
| allocation of the same entry         | address, stream and data are read, so the released line is |
|                                      | unchanged.                                                 |
+--------------------------------------+------------------------------------------------------------+
| Write to a slice that is nearly full | The write waits. The oldest open line in that slice closes |
|                                      | each cycle until entries are free.                         |
+--------------------------------------+------------------------------------------------------------+
| Register write while writes flow     | A write takes ``STREAM_ENABLE`` when it is accepted and    |
|                                      | ``MERGE_TIMEOUT`` when its line is allocated. A value      |
|                                      | taken before the register write's data phase is the old    |
|                                      | one, and one taken after the delay of section 3 is the     |
|                                      | new one. In between either is legal.                       |
+--------------------------------------+------------------------------------------------------------+
| AHB access in the first cycle after  | Taken normally, and a write there updates the register.    |
| ``fabric_rst_n`` is released         | ``ahb_hreadyout`` rises within 6 ``fabric_clk`` rising     |
|                                      | edges after ``fabric_rst_n`` rises.                        |
+--------------------------------------+------------------------------------------------------------+
| Inbound write in the first cycle     | Accepted when ``in_ready`` is 1. ``in_ready`` rises within |
| after ``core_rst_n`` rises           | 6 ``core_clk`` rising edges after ``core_rst_n`` rises.    |
+--------------------------------------+------------------------------------------------------------+

7 Reset
=======

7.1 Core reset
--------------

When ``core_rst_n`` is asserted (0) at any time, even for less than a cycle,
the following happens:

- ``in_ready`` and ``rel_valid`` fall just after the first ``core_clk``
  rising edge that follows the assertion, and stay 0 until the reset has been
  released and synchronized. The logic behind the ports is reset from the
  next rising edge on, so a transfer completed at that first edge is taken
  and then discarded with every other write.
- Like every other output of the block, the two ports change only just after
  a rising edge of their clock, also when a reset is asserted.
- Every write held by the block is discarded, and every line is lost.
- The core domain's copies of ``STREAM_ENABLE`` and ``MERGE_TIMEOUT`` return
  to their reset values, then take the fabric domain's values within one round
  trip, at most 32 fabric cycles plus 16 core cycles after ``in_ready`` rises
  again.
- The fabric domain is not affected, and its registers keep their values.

The core domain stays in reset for at least four ``core_clk`` rising edges
after ``core_rst_n`` is asserted, however short the pulse, counted from the
second edge after the assertion, because the first still completes transfers.
The ports are 0 after each of the first five edges. ``in_ready`` rises within
6 ``core_clk`` edges after ``core_rst_n`` rises.

7.2 Fabric reset
----------------

When ``fabric_rst_n`` is asserted (0), the following happens:

- ``ahb_hreadyout`` falls just after the first ``fabric_clk`` rising edge
  that follows the assertion and stays 0 until the reset has been released
  and synchronized, so no transfer completes while the registers are reset.
  A transfer that completes at that first edge is taken, and the reset then
  returns the registers to their reset values. The bus HREADY, which this
  slave receives on ``ahb_hready``, must be 0 while ``ahb_hreadyout`` is 0
  (for example with ``ahb_hreadyout`` ANDed into it), so the transfers of
  every slave on the bus wait during a fabric reset of this block. A transfer
  whose address phase is taken at that first edge completes when
  ``ahb_hreadyout`` rises again, without effect: a write is dropped and a
  read returns no defined value.
- ``STREAM_ENABLE`` and ``MERGE_TIMEOUT`` return to their reset values. The
  core domain takes these values, and ``OCCUPANCY`` reads show the core
  domain's values again, within one round trip, at most 32 fabric cycles plus
  16 core cycles after ``ahb_hreadyout`` rises again.
- The core domain keeps running, and writes and lines in flight are not lost.

A fabric reset asserted less than 16 fabric cycles plus 8 core cycles after a
register write's data phase may keep that value from ever reaching the core
domain.

8 Scan
======

``scan_en`` = 1 shifts every scan chain by one bit on each rising edge of its
clock and opens every clock gate. Chains 0 to 31 are clocked by ``core_clk``
and chain 32 by ``fabric_clk``. ``test_mode`` = 1 holds both reset
synchronizers released, so the resets do not disturb shifting. Both clocks run
at 100 MHz in shift.
