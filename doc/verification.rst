===========================
Analcime-WCB Verification
===========================

1 Testbench
===========

The top-level testbench ``wcb_tb`` drives one ``wcb_top``, instance ``dut``,
through its ports alone. It was written from the Analcime-WCB Interface and
the ordering rules of the Analcime-WCB Specification, not from the RTL. A
transaction-level reference model predicts the memory image, judges every
line that leaves the release port and compares the final image. Every run
ends with the block drained and with ``BENCH PASS`` or ``BENCH FAIL`` as its
last line.

``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns when it is
absent) and ``fabric_clk`` at 2.5 ns, started 0.37 ns later so that the two
clocks have no common edge. Both resets are asserted 0.2 ns after the start
and held for 40 ns with the clocks running, which is more than ten cycles of
either clock. Inputs change 20% of a period after a rising edge, and outputs
are judged on the values that the rising edge samples. ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0. Idle cycles of the inbound port
carry random address, data and enables, so that a write taken without
``in_valid`` shows as a stray line.

The testbench consists of the files below.

==================================  ==================================================
File                                Contents
==================================  ==================================================
``tb/wcb_tb.sv``                    clocks, resets, drivers, port monitors, AHB-Lite
                                    master, watchdog
``tb/wcb_tests.svh``                the test sequences, one task per run
``tb/wcb_reference.sv``             reference model, register history, random numbers
``tb/models/fakeregfile_64x64.sv``  model of the register-file macro, with checks of
                                    its gated clocks
==================================  ==================================================

A run is selected with ``+test=NAME`` and, for the random run, ``+seed=N``.
Names separated by commas run one after the other in one simulation, as in
``+test=flagged,strong``.
``+trace`` prints every accepted write, every released line and every
register write.

2 Reference model
=================

2.1 Write data
--------------

Every byte of a write identifies the write. Byte *i* of the *n*-th write to
an address is a bijection of *n* mixed with *i* and the address, so writes to
one byte of one address carry different values until 256 more writes have
gone to that address. The tests keep fewer writes than that pending on any
address.

2.2 Released lines
------------------

The Interface (section 6.3) fixes that the lines of one address leave in the
order of their writes. The writes to an address therefore form lines in
acceptance order, and each released line must be the oldest run of pending
writes of its address. The model finds that run from the mask and the data,
then applies the checks below.

====================================================  ===================
Check                                                 Interface rule
====================================================  ===================
The line is the oldest run of pending writes of its   5.3 rule 4, 6.3
address, its mask is the OR of their enables and
each byte is the latest of them
All writes of the run have one stream                 5.2
Only the first write of a run may be strongly         5.2
ordered
No write of the run was accepted while its stream's   5.2, 2.3 of the
``STREAM_ENABLE`` bit was clear for certain, nor      Specification
was the first
No strongly ordered write of the stream was           5.3 rule 3
accepted between the first write and a later one
No write joins a line after the line became full,     5.2
except as section 6.2 of this document allows
A partial line that only its timer can close leaves   5.4
no earlier than 16 (*T* - 1) cycles after its first
write
No write joins a line more than 16 (*T* + 1) cycles   5.4
after the line's first write
A write leaves no later than a strongly ordered       5.3 rule 1
write of its stream accepted after it
A strongly ordered write leaves after every earlier   5.3 rule 1
write of its stream has left
The line leaves within the time bound of section      5.3 rule 5
2.4
No accepted write is left at the end, and the         5.3 rules 4 and 5
released image equals the image of the last writes
====================================================  ===================

2.3 Register values in use
--------------------------

A register write reaches the core domain within 16 fabric cycles plus 8 core
cycles of its data phase. The model allows 16 fabric cycles plus 12 core
cycles (54.1 ns at the default periods), and accepts either the old or the
new value for a write accepted within that time. The 4 core cycles beyond
the Interface's figure are a known weakness of the model, because a design
that took up to 12 core cycles would still pass.

After a reset of either domain, the model accepts both the reset values and
the values in use before the reset until 32 fabric cycles plus 16 core cycles
(98.8 ns) after ``in_ready`` or ``ahb_hreadyout`` rises again, as the
Interface (section 7) states. When a fabric reset is asserted less than 16
fabric cycles plus 8 core cycles after the data phase of a register write,
the value that the write replaced is accepted until the same time.

2.4 Time bound
--------------

A line whose first write was accepted with ``rel_ready`` held at 1 from then
on must leave within 16 (*T* + 1) + 8 *E* + 32 cycles of that write, where *T*
is the largest ``MERGE_TIMEOUT`` that may have been in use and *E* is the
number of lines per slice (33 in this release). The bench takes *E* from the
Interface and keeps it as ``WCB_ENTRIES``.

A partial line is also held to a lower bound of 16 (*T* - 1) cycles, with *T*
the smallest value that may have been in use, when nothing but its timer can
have closed it. That excludes lines whose stream had a strongly ordered write
after them, whose address had a later write, whose ``STREAM_ENABLE`` bit was
not certainly set, and whose slice held *E* - 1 or more pending writes at any
time after their first write.

2.5 Merge timer
---------------

The model loads a line's timer when the line is allocated, as the Interface
(section 5.4) states, and a merge never reloads it. Every timer bound is
therefore counted from the acceptance of the line's first write, which is the
write that allocated the line, and never from a later write that merged.
Both bounds of section 2.4 are counted this way. A third check follows from
the same rule: a write accepted more than 16 (*T* + 1) cycles after the first
write of a line must not be in that line, with *T* the largest
``MERGE_TIMEOUT`` that may have been in use when the first write was accepted.
The first write reaches S0 three cycles after its acceptance, so the last tick
that can close the line comes at most 16 *T* + 3 cycles after it, which leaves
13 cycles of margin. The check is left out when the first write may have been
held inside the block, because its allocation then comes later than its
acceptance.

2.6 Zero-byte writes
--------------------

A write with every byte enable clear is accepted, takes part in ordering and
must leave like any other write (Interface, section 2.2), but it adds nothing
to the line that it joins. A zero-byte write that allocates a line and is not
joined leaves as a line with an empty mask, and one that is joined by later
writes is found at the head of their run like any other write.

The port cannot show whether a zero-byte write directly behind a line joined
that line or allocated one of its own. When that line leaves, the model
therefore marks such a write, if section 5.2 of the Interface lets it merge,
and keeps it pending. An empty line at its address that comes next is taken
as its own line. A line with bytes that comes next is taken to mean that it
joined the earlier line, which gives the same bytes as its starting the new
one. When only marked writes are pending and the bound of section
2.4 has passed since each was accepted, they are taken as joined. A marked
write that later leaves as its own line is still checked against every
strongly ordered write of its stream that has left. Two zero-byte writes in a
row at one address cannot be told apart this way, so the tests never send
them, and the model fails a run in which they occur.

3 Port checks
=============

The checks below run in every cycle of every run. Every output is judged on
the values that the rising edge of its clock samples, and the first edge after
the assertion of a reset still samples the values from before it.

============================================  =====================================================
Check                                         When
============================================  =====================================================
``in_ready``, ``rel_valid``, ``rel_addr``,    at every change, resets included
``rel_mask`` and ``rel_data`` change only in
the time step of a ``core_clk`` rising edge
``ahb_hreadyout``, ``ahb_hrdata`` and         at every change, resets included
``ahb_hresp`` change only in the time step
of a ``fabric_clk`` rising edge
A write taken at the first ``core_clk`` edge  every core reset after the power-up reset
after ``core_rst_n`` is asserted is
discarded, and a line transferred there has
left
``in_ready`` and ``rel_valid`` are 0          from the second to the fifth edge after the
                                              assertion of ``core_rst_n``, and while it stays 0
``in_ready`` is 1 within 6 edges              after ``core_rst_n`` rises
``rel_valid`` stays 1 and the line is         while ``rel_valid`` is 1 and ``rel_ready`` is 0,
unchanged on its mask                         up to the first edge of a core reset
``rel_valid`` is 0                            while no accepted write is pending, from the
                                              second ``core_clk`` edge of the run
An AHB data phase that ends at the first      every fabric reset
``fabric_clk`` edge after the assertion of
``fabric_rst_n`` completes, and the
registers then hold their reset values
``ahb_hreadyout`` is 0                        from the second edge after the assertion of
                                              ``fabric_rst_n`` while it stays 0
``ahb_hreadyout`` is 1 within 6 edges         after ``fabric_rst_n`` rises
``ahb_hresp`` is 0                            from the third ``fabric_clk`` edge of the run
``ahb_hrdata`` equals the register            every read data phase
``OCCUPANCY`` has bits 31:6 clear and is at   every read of it
most *E*
Every ``OCCUPANCY`` register reads 0          five reads of each, back to back from the first
                                              cycle of ``ahb_hreadyout`` after power-up
A write waits for ``in_ready`` no longer      a limit set by each run (64 cycles in the nearly
than the run allows                           full case, 1,000 by default)
============================================  =====================================================

The power-up reset is judged from its second ``core_clk`` edge. The reset
synchronizers end in a register without a clear, so until the first edge
after power-up ``in_ready`` and ``rel_valid`` carry whatever the flops started
with (random in a netlist run or with random initialization). The bench judges
neither port at that edge and counts no transfer there. From the second edge
on, the checks above apply as they do for every core reset. A core reset
asserted later in a run is judged from its first edge, so a transfer there is
still taken and discarded. The fabric side needs no such exception, because
``ahb_hreadyout`` is not judged at the first edge of any fabric reset,
``ahb_hresp`` is judged from the third edge, and no AHB transfer is offered
before the power-up reset is released.

The reads of ``OCCUPANCY`` after power-up are offered as soon as
``fabric_rst_n`` rises and wait for ``ahb_hreadyout``. The core domain has
held no line since the first edge of its reset, more than the delay of section
3 of the Interface before the first read ends, so 0 is the only value that a
read may return. The test of the run starts once they have completed.

A line or write at the first core edge of a later reset is counted and
printed at the end of the run. The bench never offers an AHB address phase at
the first fabric edge of a reset, because the Interface does not state what
becomes of it, and the run fails if one is taken there.

One check is made inside the block, by the model of the register-file macro
rather than by the bench, which never reaches inside the design. The read and
write clocks of each macro are gated by their enables (Specification, section
5), so the model fails a run when either clock rises while its enable is 0. A
gate held open changes nothing at the ports, because the macro ignores a clock
edge without its enable. The model judges only runs that carry a ``+test=``
argument, because the scan shift simulation opens every gate and uses the same
model.

4 Runs
======

The bench has twelve runs, given in ``design.json``. They are listed below with
what they drive, what they check beyond sections 2 and 3, and the findings of
the Design Review that they cover.

=========================  ==========================================  ==========================================  =========
Run                        Drives                                      Checks                                      Findings
=========================  ==========================================  ==========================================  =========
``test=workload``          32 streams of relaxed writes for 20,000     ``in_ready`` 1 in every cycle, every line   R15
                           cycles, three lines in four whole, one in   leaves full, prints
                           four as four 16-byte writes, ``rel_ready``  ``relaxed_writes_per_kcycle``
                           1, AHB reads of ``OCCUPANCY``
``test=latency``           one full line into the idle block, to each  latency exactly 9, prints                   R3, R4,
                           slice, relaxed and strongly ordered;        ``full_line_latency_cycles``; burst lines   R15, R16,
                           16 back-to-back full lines over all slices  within 10 cycles; one line per cycle (or    R21
                           and into one slice; 48 closed full lines    per pulse) while closed lines wait; a
                           released with ``rel_ready`` 1 and pulsed;   line in each of the 200 cycles after the
                           400 full lines at one write per cycle over  first line of the stream leaves, printed
                           all slices, with ``rel_ready`` held at 1    as ``full_lines_per_kcycle``; a line in
                           and then dropped for one to four cycles at  every cycle with ``rel_ready`` 1 while it
                           a time; two full lines 1 to 8 cycles apart  is dropped; all 400 lines leave; each line
                           into one slice                              its own address and data
``test=flagged,strong``    messages of 16 relaxed full lines and a     ordering, prints                            R2
                           strongly ordered flag, random streams;      ``flagged_writes_per_kcycle`` and
                           then one stream, 240 strongly ordered       ``strong_writes_per_kcycle``
                           writes, each to another slice
``test=ordering``          directed cases: relaxed then strongly       exact line counts, drain without the        R1, R11,
                           ordered pairs across and within slices;     timeout, a lone line between 16 (*T* - 1)   R12, R17,
                           one line written by two streams; merges;    and 16 (*T* + 1) + 32, *E* - 1 to *E*       R23
                           ``STREAM_ENABLE`` cleared and set;          lines in a slice that holds the port;
                           ``MERGE_TIMEOUT`` 0, 1 to 8 and 255; one    every rewrite leaves within the bound of
                           8-byte word rewritten every 10 cycles, 60   rule 5 of section 5.3 after the first
                           times, at ``MERGE_TIMEOUT`` 1 and 2;        write of its line; exact line counts of
                           zero-byte writes alone, strongly ordered,   the zero-byte cases
                           inside and behind open lines, with merging
                           disabled and across slices, and 400 random
                           writes of which 30% have no byte enabled;
                           40 partial lines into one slice; every
                           slice nearly full at once; 900 random
                           writes with ``rel_ready`` pulsed and
                           stopped
``test=slices``            248 partial lines, 31 in each slice,        every one of the 248 lines timed; exact     R12
                           closed by their timer; then for each        line counts and ``OCCUPANCY``; only the
                           slice: open lines of two streams, a         oldest open lines leave a nearly full
                           strongly ordered write of one of them in    slice; *E* - 1 to *E* lines while the
                           another slice, second writes to the         slice holds the port; 600 cycles after the
                           other's lines, 66 more lines, a rewrite of  first one-byte write, ``in_ready`` 0 with
                           every open line by other streams with       writes still waiting and ``OCCUPANCY``
                           ``rel_ready`` at random, strongly ordered   exactly *E*; the held full lines leave in
                           writes, 150 writes to three lines by        acceptance order; the strongly ordered
                           streams in turn with ``rel_ready`` at       chain leaves in order and drains; the 30
                           random, 90 dependent lines with the         open lines leave within 200 cycles and
                           release port stopped, then at random; 45    before the strongly ordered line; each
                           one-byte relaxed writes to 45 lines, one    full line leaves after its whole chain
                           per cycle, with the release port stopped;
                           48 full lines, then a chain of 48 strongly
                           ordered writes of one stream, each offered
                           with the release port stopped until the
                           slice holds the port; 30 open partial
                           lines of one stream and a strongly ordered
                           full line of it; 30 strongly ordered
                           chains of 1 to 30 lines with a full line
                           written after each, and 30 with the full
                           line written into an entry freed below the
                           chain, each held with the release port
                           stopped
``test=registers``         reset values, read-back, sizes, address     exact read data, ``OCCUPANCY`` exact for
                           bits 1:0, unmapped and read-only            open lines and 0 when quiet, at most the
                           addresses, IDLE, BUSY, ``hsel`` 0 and       lines written while held
                           ``hready`` 0, back-to-back transfers,
                           open and held lines, register changes
                           during 1,200 writes
``test=resets``            core reset alone for 12 cycles and for      no transfer in reset, first-cycle write     R13, R14,
                           half a cycle in traffic, fabric reset       and AHB access taken, registers kept over   R20, R22
                           alone in traffic, core reset with open      a core reset, merging follows the fabric
                           lines; a half-cycle core reset asserted     value after each reset; a write taken at
                           in a burst of 24 full lines while lines     the first edge of the burst's reset and
                           leave; a fabric reset asserted during the   fewer than 24 lines leaving; the register
                           data phase of a register write              write completes at the first fabric edge
                                                                       and reads its reset value afterwards
``test=steer``             one full line to slices 0, 1, 3, 4, 6 and   exact line counts; one line 9 cycles after  R26, R27,
                           7 of the idle block, one for each copy of   acceptance after idle cycles; S after W1's  R28, R34,
                           IN1, then 200 idle cycles; slices filled    line and W2 in a line of its own; the       R35, R40,
                           with partial lines with ``rel_ready`` 0     write behind W2 refused while W1 waits;     R41
                           until they hold the inbound port: 0, 4 and  the write offered across each reset taken
                           7 with relaxed writes for two other copies  in the first cycle of ``in_ready``; the
                           behind the stalled write in turn, 2 and 5   strongly ordered write after a reset with
                           with writes for the other slice of their    a stalled slice leaves within 64 cycles
                           copy and for the other copy of their        and the one offered across a reset after
                           channel both behind it, 6 and 7, and 0 and  exactly 9; after each stall and reset, a
                           1, each with writes for the other behind    strongly ordered full line of every stream
                           it, and 0, 4, 5, 6 and 7 with a strongly    used leaves 9 cycles after acceptance,
                           ordered write of the stalled stream behind  from each copy; in the stalls that end
                           it while the slice drains one line in 12    with IN1 empty, the six writes taken in
                           cycles; W1, S and W2 (a relaxed 16-byte     consecutive cycles and the third write
                           write of stream 5, a strongly ordered full  behind a write for the full slice refused
                           line of stream 5 to another copy, a write
                           to W1's line) for eight pairs of copies,
                           and with W1 stalled in IN1 in slices 1, 3
                           and 6; core resets with slices 0, 1, 2, 3,
                           5, 6 and 7 stalled; a strongly ordered
                           full line offered across a core reset
                           after open lines of its stream in every
                           copy; slices 1, 4 and 6 filled so that the
                           last write waits alone in IN1, two lines
                           released with ``rel_ready`` otherwise 0,
                           then six relaxed writes for slices of the
                           other copies and a write for the full
                           slice with three behind it
``test=model_cases``       the eight counterexamples of the Murphi     as each case states, and sections 2 and 3   R1, R4,
                           models, each also a run of its own under                                                R12
                           the name that the model write-up gives
                           (for example ``+test=threshold_close``)
``test=random``            seeds 1 to 3: random streams, mix of        sections 2 and 3                            R1, R4,
                           relaxed and strongly ordered, 8 lines in                                                R11
                           3 slices and 20 in a fourth, random
                           enables, gaps, release modes,
                           ``STREAM_ENABLE``, ``MERGE_TIMEOUT`` and
                           polling
=========================  ==========================================  ==========================================  =========

Every reset in a run is asserted mid-cycle, 30% of a core period after an
edge for the core reset and 45% of a fabric period after an edge for the
fabric reset. All runs together took 10.8 s of simulation on the RTL with
Verilator in the last ``signoff`` run, which shared the machine with other
jobs, of the 40 s allowed. The longest was the ``slices`` run, at 2.6 s for
63 us of simulated time. The workload run took 2.1 s, and the ``steer`` run
1.7 s for 33 us.

5 Results
=========

The figures below were measured on the RTL by ``signoff run`` with the
``bench`` check, where all twelve runs pass, on the RTL of commit 207270b
and again on the RTL with six copies of IN1. ``flagged_writes_per_kcycle``
read 676.2 on the RTL of commit a32b88c.

=================================  ======  ======
Figure                             Goal    Value
=================================  ======  ======
``relaxed_writes_per_kcycle``      950     1000.0
``full_line_latency_cycles``       10      9
``full_lines_per_kcycle``          1,000   1000.0
``flagged_writes_per_kcycle``      none    673.2
``strong_writes_per_kcycle``       none    111.9
=================================  ======  ======

The cases added for the release rate, the reset ports, the merge timer and
zero-byte writes were run on the RTL of commit 6c98143, whose port gates
follow the asynchronously cleared synchronizer stage, and on the RTL with the
output register. Their results are listed below.

=====================================  =================  ==============  ===============
Case                                   Run                Commit 6c98143  Output register
=====================================  =================  ==============  ===============
Full lines at one write per cycle      ``test=latency``   pass (1000.0)   pass (1000.0)
``rel_ready`` dropped in that stream   ``test=latency``   pass            pass
Port changes only at clock edges, and  ``test=resets``    fail            pass
the first edge of each reset
One word rewritten every 10 cycles     ``test=ordering``  pass            pass
Zero-byte writes                       ``test=ordering``  pass            pass
=====================================  =================  ==============  ===============

On the committed RTL, ``in_ready`` and ``rel_valid`` fell 0.35 ns after the
core edge, at the assertion of ``core_rst_n``, and ``ahb_hreadyout`` fell
1.1 ns after the fabric edge. No write was taken at the first edge of the
burst's reset, and the register write whose data phase met the first fabric
edge completed only after the reset, after which the register read its reset
value 0x10 where the bench expected the written 0x77. With the output
register, ``in_ready`` rose 6 edges after ``core_rst_n`` rose and
``ahb_hreadyout`` 5 edges after ``fabric_rst_n`` rose. Nine writes were taken
and discarded and two lines transferred at the first edge of a core reset in
the resets run.

In the merge timer case, the 60 rewrites left as 37 lines at
``MERGE_TIMEOUT`` 1 and as 19 lines at 2, each line at most 23 and 40 cycles
after its first write, against the bounds of 328 and 344 cycles. In the
ordering run, 108 zero-byte writes left 82 empty lines, and 9 of them were
taken as joined to the line ahead of them.

Each new check was seen to fail on a deliberately broken copy of the RTL
built apart from the project. Those copies and their results are listed
below.

==============================================  ==================================================
Change to the RTL                               Failure seen
==============================================  ==================================================
Arbiter grants on the count and the grant in    ``full_lines_per_kcycle`` 665.0, and 97 lines in
flight without the pop of the cycle             126 cycles with ``rel_ready`` 1 while it is dropped
A merge reloads the line's timer                at ``MERGE_TIMEOUT`` 2, writes merged 50 to 130
                                                cycles after the first write of their line
Zero-byte writes never merge                    3 lines where one open line takes every write
Port gates delayed by three flops               ``in_ready`` still 0 after 6 edges, and
                                                ``ahb_hreadyout`` 1 at edges 2 and 3 of reset
==============================================  ==================================================

With the arbiter change, ``rel_ready`` dropped in the stream did not lose a
line. The merge timer case at ``MERGE_TIMEOUT`` 1 passed with the reloading
timer as well, because a timer of 1 reaches 0 at every tick whether or not it
was reloaded, so only the case at 2 tells the two rules apart.

The twelve runs were repeated on the RTL with Verilator from five starting
values of the design's flops and memories, with the bench before and after
the power-up rule of section 3. The results are listed below.

======================================  ====================  ============
Start                                   Before the rule       With it
======================================  ====================  ============
Zeros (``+verilator+rand+reset+0``)     12 pass               12 pass
Ones (``+verilator+rand+reset+1``)      12 fail at cycle 1    12 pass
Random, ``+verilator+seed+101``         12 pass               12 pass
Random, ``+verilator+seed+202``         12 fail at cycle 1    12 pass
Random, ``+verilator+seed+303``         12 pass               12 pass
======================================  ====================  ============

Each failure was ``rel_valid`` sampled as 1 at the first edge of the power-up
reset while no write was pending. The rule was also tried on two broken
inputs built apart from the project. A bench that exempts the first edge of
every core reset failed the resets run from every start, because no write
was taken at the first edge of the burst's reset. An RTL copy with a second
output register in the reset synchronizer failed every run from all ones
with ``in_ready`` at 1 at the second edge of the power-up reset.

The ``gatesim`` check of ``signoff`` ran the bench with slice 0 replaced by the
slice's synthesized netlist, from three random starts and from all ones. All
twelve runs passed from every start.

The sign-off checks of the testbench itself gave the results below, for the
default draw of mutants on the RTL of commit 110e42e (the S0 load on
``wr_ready`` and the R0 selection by the registered pick), in the landing
checks of that commit.

==========================  ======================
Check                       Result
==========================  ======================
Coverage, lines             passed (90% needed)
Coverage, branches          passed (90% needed)
Mutants, all modules        27 of 30 (85% needed)
Mutants, control logic      passed (70% needed)
==========================  ======================

The survivors were a data SRAM write clock gate held open in slice 5, a wrong
row index for the dependency row of entry 21 in slice 0, and the age flop of
entries 23 and 25 in slice 7 cleared instead of set when entry 25 is
allocated, which makes entry 25 look older than entry 23. On the RTL before
that commit the draw left two survivors (28 of 30, 353 of 353 lines and 145
of 145 branches covered). Each survivor now has a check of its own. The table
below lists them with the failure that each gave on a copy of the RTL, built
apart from the project, that carries the survivor's change.

======================  ==========================================  ==========================================
Survivor                Check                                       Failure seen on the copy
======================  ==========================================  ==========================================
Write clock gate held   the macro model fails a clock edge without  every run stopped at the first core edge
open                    its enable (section 3)                      with the write clock pulsed and
                                                                    ``wen_in`` at 0 (the copy opened every
                                                                    write gate)
Dependency row 21 of    a chain of 48 strongly ordered writes of    27 of the 48 lines of the chain in slice
slice 0 loaded from     one stream in each slice, offered with the  0 left in ``test=slices``, and the block
row 23                  release port stopped, must leave in order   did not drain within 600 cycles
                        and drain
Age flop of entries 23  48 full lines held in each slice must       a line at address 0 with no pending
and 25 of slice 7       leave in acceptance order                   write left slice 7 in ``test=slices``
======================  ==========================================  ==========================================

With the port stopped, the chain fills the entries in order, and every row
holds all older lines of the chain. Once the port runs, the wrong index copies
row 23 into row 21 at every pick, so the line in entry 21 waits for the line
in entry 22, which waits for it. The held full lines also fill the entries in
order, and in the copy with the changed age flop the lines in entries 23, 24
and 25 are each older than the next, so none of them is the oldest. The slice
then picks while no line is selected and releases an empty entry. In the
whole ``slices`` run that copy failed earlier, in the nearly full case of
slice 7, where no open line was the oldest and the inbound port waited more
than 64 cycles. That case had passed the same change before. It probably
reached the cycle because the new cases ahead of it change the random idle
data and every random choice after it.

The checks were then run by ``signoff`` on the RTL of commit b1783f6 with the
release gather split into one module per floorplan column
(``wcb_top_gather``). The results are listed below.

==========================  ==========================================
Check                       Result
==========================  ==========================================
Bench, twelve runs          all pass, 10.1 s of simulation
Bench, slice configuration  all pass, 10.1 s of simulation
Mutants, all modules        30 of 30 caught (85% needed)
Mutants, control logic      20 of 20 caught, 1 proved equivalent (70%
                            needed)
==========================  ==========================================

The default draw on that RTL holds the first two survivors. The gate held
open was caught by ``test=model_cases`` and the wrong row index by
``test=slices``. The age flop of entries 23 and 25 is not in the draw, so it
was judged only on the copy above.

An earlier RTL released back-to-back full lines of one slice at two lines in
four cycles, which the latency run caught. The revised slice output queue
passes it.

The ``steer`` run was added with the three copies of IN1 (Specification,
section 4.5). All twelve runs pass on the RTL with the copies and on the RTL
of commit 76cc0c6, which has the single steer register. On both, the longest
inbound stall of the run was 66 cycles. A monitor built apart from
the project showed that every stall case ends in the intended state on the
RTL with the copies. A relaxed write for another group loads IN1 at the edge
where the stalled write is taken, or the strongly ordered write waits in IN0
and nothing loads, and each reset is asserted while IN1 waits for slice 1, 5
or 6.

The 24 cases of the run were then run one at a time on the RTL with the
copies, where all pass, and on four copies of that RTL built apart from the
project, each with one fault in the steer logic. The faults and the cases
that fail are listed below.

==================================  ====================================  ===========================
Fault                               Cases that fail                       Other runs that fail
==================================  ====================================  ===========================
A valid bit of copies B and C       strongly ordered write behind a       ``slices``
stays set for one cycle after its   stall in slices 4 and 7, W1 stalled
slice takes a write that had        in slices 3 and 6
stalled
No count for a write that stalls    the six stall cases, W1 stalled in    ``ordering``, ``slices``,
in its first cycle in IN1           slices 1, 3 and 6                     ``model_cases``
A stalled write in copies B and C   reset with slice 5 or 6 stalled       none
survives the core reset
The valid bits of copies B and C    all but the single line to slice 1    all eleven
change only when IN1 loads (R28)
==================================  ====================================  ===========================

With the first fault, the extra cycle delivered the strongly ordered write S
waiting in IN0 to the stalled slice as well, because that copy's data had
already reloaded from IN0, and a second full line at S's address left. The
second fault let S of stream 5 leave before W1 where W1 waited in IN1, and in
the stall cases the strongly ordered full lines sent after the drain were
held, because the count of the uncounted write fell below zero at its grant.
With the third fault the write stalled at the reset left after it as a line
with no pending write, and the line count of the case was one too high. The
fourth fault repeated a single write to slice 3 or 6 until the model saw a
line with nothing pending. Cases whose stalled slice is 0 or 1 cannot see
the first and third faults, which are in copies B and C only.

With one copy of IN1 for each slice column (Specification, section 4.5),
the run follows six copies: A0 for slice 0, A1 for slice 1, B0 for slices 2
and 4, B1 for slices 3 and 5, C0 for slice 6 and C1 for slice 7. It gained
17 cases, 41 in all. A single line goes to each copy. Slice 2 stalls with
writes for slices 4 and 5 behind it, and slice 5 with writes for slices 3
and 2, so that IN0 holds a write for the other slice of the stalled copy and
one for the other copy of the channel when the stall ends. Slices 6 and 7
each stall with a write for the other behind them, and so do slices 0 and 1.
Slices 5 and 6 stall with a strongly ordered write for the neighbouring copy
behind them, W1 and S go from slice 4 to slice 5 and from slice 7 to slice
6, and core resets are asserted with slices 0, 2, 3 and 7 stalled. The
streams of each stall follow the copy of its slice, and the strongly ordered
lines that check the counts after each case go to a slice of every copy. A
monitor built apart from the project showed on the RTL with six copies that
every new stall ends with IN0 holding the intended writes, or with the
strongly ordered write held and nothing loaded, and that each new reset is
asserted while IN1 waits for the intended slice.

All 41 cases pass on the RTL with six copies, one at a time and in the whole
run, and the twelve runs pass on it and on the RTL of commit 207270b, which
has three copies. The run took 31 us of simulated time and 1.1 s, against
22 us and 0.8 s with 24 cases. Five copies of that RTL, built apart from the
project, each carried one fault in one copy of IN1. The faults and the cases
that failed, each run alone, are listed below.

==================================  ====================================  ===========================
Fault                               Cases that fail                       Other runs that fail
==================================  ====================================  ===========================
Valid bit of slice 5 in copy B1     slice 5 stalled with writes for       ``slices``, ``model_cases``
clears while slice 5's              slices 3 and 2 behind, and with a
``wr_ready`` is 0                   strongly ordered write for slice 4
                                    behind
Data gate of copy C1 ignores its    slice 7 stalled with writes for       ``slices``
stall                               slices 2 and 1 behind, with a write
                                    for slice 6 behind, and with a
                                    strongly ordered write behind
Valid bits of copy B0 take the      35 of 41, all but the single lines    all eleven
targets of slices 3 and 5           to slices 0, 1, 6 and 7 and the
                                    strongly ordered line to slice 6
                                    after a reset
Valid bit of copy C1 kept over the  reset with slice 7 stalled            ``resets``
core reset
Data gate of copy B0 ignores the    slice 2 stalled with writes for       ``slices``
stall of slice 2                    slices 4 and 5 behind
==================================  ====================================  ===========================

With the first fault the write stalled for slice 5 was lost. Slice 5 never
took it, the hub's target cleared when slice 5's ``wr_ready`` rose, and the
block did not drain, with 75 of 79 lines released in the case with writes
behind. With the gate of C1 open, C1 reloaded the write waiting in IN0 while
slice 7 stalled, so slice 7 took that write in place of its own, and lines
left with no pending write at their address. Where the write behind was
strongly ordered, it also left before the stalled write of its stream. The
reset fault delivered the write stalled before the reset to slice 7 after
it, and the case released 20 lines where 19 were expected. With the fault in
the gate of B0, slice 2 took the write for slice 4 that waited behind its
own. The stall of slice 6 with a write for slice 7 behind it passes with the
fault in C1, because C1 holds no stalled write there.

No case of the run before the split fails with the first, fourth or fifth
fault. Of the other runs, the ``slices`` run, which fills each slice until
it holds the inbound port, caught three faults ("line 32 of slice 5 left
while older line 31 was open" for the first), and the ``resets`` run caught
the reset fault. The checks were then run by ``signoff`` with the new cases, with
``--only lock,design,bench``, on the RTL with six copies. The results are
listed below.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Bench, twelve runs          all pass, 8.1 s of simulation
``steer`` run               pass, 1.1 s, 1,912 writes, 1,620 lines, 10 core
                            resets, longest inbound stall 68 cycles
==========================  ====================================================

Coverage, mutants and the ``gatesim`` check have not been run with the new
cases.

Two more faults were planted in copies of the RTL of commit 2711b94, built
apart from the project in the way that ``signoff`` builds the bench. One
removes the clearing of the hub's ``in1_target`` (Specification, section
4.5), so that a target bit stays set after its slice has taken the write.
The other makes copy 3 of the read pointer (Specification, section 4.4)
toggle on ``gather_valid`` in place of ``release_pop``. The twelve runs, and
the 41 cases of the ``steer`` run one at a time, were run on both copies and
on the RTL without a fault, where all pass. The results are listed below.

==================================  ====================================  ===========================
Fault                               Cases that fail                       Other runs that fail
==================================  ====================================  ===========================
Hub's ``in1_target`` loads only     none                                  none
under the load enable
Copy 3 of the read pointer toggles  all 41                                all eleven
on ``gather_valid``
==================================  ====================================  ===========================

Copy 3 then equals the write pointer. While the release buffer holds one
line, it selects the other slot for bytes 24 to 31 of the data and mask. In
ten runs the first line to leave failed with those bytes missing from its
mask ("line 0x0de80e0308 mask 0xffffffff00ffffff is not the oldest pending
writes of its address" at cycle 166 of the workload run). In the ``resets``
run and the random run with seed 2 the bytes changed while ``rel_ready`` was
0.

The target fault survived every run, the whole ``steer`` run included. A
stale bit makes IN1 look busy only while its slice's ``wr_ready`` is 0, and
then holds IN0's next write until that slice has room. A monitor built apart
from the project counted stale bits in 95,507 cycles over the twelve runs,
23,183 of them in the ``steer`` run, but a stale bit on a slice whose
``wr_ready`` was 0 in only 36 cycles, none of them in the ``steer`` run.
Loads were held in 5 cycles of the ``slices`` run, at most 3 in a row, and
every run printed the same lines as on the RTL without the fault. The
Interface (section 6.2) promises one write per cycle only while no slice is
nearly full, so no check failed such a stall, and no case held one slice
nearly full with IN1 empty while writes for other slices waited.

Three cases were therefore added at the end of the ``steer`` run, 44 in all.
Each fills slice 1, 4 or 6 (copies A1, B0 and C0) with ``rel_ready`` at 0
until the slice holds the inbound port, drains the block and sends the same
fill again without the two writes that IN0 held. The last write then waits
alone in IN1 while the slice holds 33 lines. Two lines leave the release
port, the slice takes that write with 31 lines and is back at 32, and IN1 is
empty. Six relaxed writes for slices of the other copies must then be taken
in consecutive cycles, because only a write that waits for its own slice
stalls IN1 (Specification, section 4.3). A write for the full slice must
then wait in IN1 while the port refuses the third write behind it, which
shows that the slice was still nearly full. Every write must leave as the
model predicts.

The bench was run by ``signoff`` with ``--only lock,design,bench`` on the RTL
in the tree. It was also run with ``--only bench`` from a copy of the bench,
the RTL and the sign-off configuration, made apart from the project, whose RTL
carries the target fault. The results are listed below.

=====================  ===========================  ===============================
Run                    RTL in the tree              RTL with the target fault
=====================  ===========================  ===============================
``steer``              pass, 33 us, 2,191 writes,   fail in each of the three new
                       1,899 lines, 1.7 s           cases
The other eleven runs  pass                         pass
Lock and design        pass                         not run
=====================  ===========================  ===============================

On the faulted copy IN0 took the first two of the six writes and the port
then refused the third, held by the stale target bit of the full slice
("slice 1 nearly full with IN1 empty: write 3 of 6, for slice 6, not taken,
expected in cycle 26822, although IN1 stalls only for a write whose own
slice has wr_ready at 0"). Slices 4 and 6 failed in the same way, at their
writes for slices 5 and 7. Every line still left as the model predicted once
``rel_ready`` returned to 1. A monitor built apart from the project showed on
the RTL of that run, whose held slice kept 31 lines when the fill stopped,
that the hub's target clears at the edge where the slice takes the write, and
that the six writes load IN1 in consecutive cycles. With one line released in
place of two, the slice kept its write in IN1 and the case failed on that RTL
too. With three, the slice was no longer nearly full and the check of the
refused write failed. A change in the number of lines that a held slice keeps
therefore fails the cases rather than leaving them unable to see the fault.
A held slice now keeps 33 lines, and the case still releases two, so the
slice takes the write with 31 and is nearly full again at 32. The monitor and
the faulted copy have not been run on this RTL.

Coverage, mutants and the ``gatesim`` check have not been run with these
cases, and the read pointer fault was not run again.

Two more mutant draws left survivors. The draw with ``--seed 2`` on the RTL
of commit a32b88c, run with the bench before its ``steer`` run, caught 24 of
30 mutants over all modules and 19 of 20 in control logic. The default draw
of the slice's own configuration caught 26 of 30 and 19 of 20. Every survivor
was traced to what it changes at the ports. The table below lists each with
the case that now catches it, or the reason why no run can.

==========================================  =======  ==========================================
Mutant                                      Draw     Caught by, or why no run can
==========================================  =======  ==========================================
Stream compare of entry 25 of slice 1       seed 2   ``slices``: the strongly ordered line
stuck at 0                                           behind 28 open lines left before the line
                                                     in entry 25
Age flop of entries 9 and 15 of slice 4,    seed 2   ``slices``: with the full line in entry 9
entry 9 never behind entry 15                        below a chain through entry 15, both were
                                                     picked at once, and a line at the OR of
                                                     their addresses left
S2 bypass of slice 2 taken without a        seed 2   none, equivalent (see below)
write in S2
Occupancy crossing loads its held word      seed 2   every run: the ``OCCUPANCY`` reads after
while the acknowledge is still high                  power-up returned 0x3f
Timer write of entry 32 of slice 4          seed 2   not judged on the current RTL (below)
misdirected
Count of stream 25 in slice 0 falls in      seed 2   ``steer``: a strongly ordered full line of
every cycle                                          stream 25 into the idle block was held
Tick counter of slice 0 reset to 4          seed 2,  none, only the tick phase moves
                                            control
Age flop of entries 21 and 31, entry 31     slice    not judged on the current RTL (below)
always ahead
``s1_be[8]`` cleared in cycles without a    slice    none, equivalent (see below)
write
Bit 5 of ``occupancy - 1`` stuck at 0       slice    not judged on the current RTL (below)
Scan enable of the write clock gate of      slice    none in function, ``scan_en`` is 0
data macro 6 stuck at 0
Load condition of the stream of entry 31    slice,   not judged on the current RTL (below)
inverted                                    control
==========================================  =======  ==========================================

Every entry of a slice can hold a line. Its ``wr_ready`` is registered and
falls once 32 entries are valid, and only the write already in S0 can still
allocate, so all 33 entries fill. The ``slices`` run checks this in every
slice. The four survivors confined to entries 31 and 32, or to counts above
31, come from draws on an RTL whose ``wr_ready`` fell at 30 valid entries.
There a probe built apart from the project, which reads the entry state
inside the design, recorded at most 31 valid lines and entry 30 as the
highest valid entry in every slice over all twelve runs, so those mutants
changed nothing at the ports. They have not been drawn again since every
entry can hold a line.

The S2 bypass mutant selects the forwarded mask whenever the stale S2 index
equals the S1 index. With no write in S2, that mask is the merged mask of the
last write through S2, which mask copy A holds at the same index, so the
merged mask and the full-line test are unchanged. The ``s1_be`` mutant
changes the register only in cycles after S0 held no write, and ``s1_be`` is
read only in the cycle after a write, by the data write mask under
``s1_ram_write`` and by the S2 load under ``s1_valid``.

The tick counter mutant moves the ticks of slice 0 four cycles earlier. The
Interface gives a tick every 16 cycles with no phase, and both timer bounds
of section 2.4 hold for any phase. ``scan_en`` must be 0 in function
(Interface, section 2.1), so the scan enable mutant leaves every clock gate
input as it was. The chain trace of the scan shift check fails any clock gate
whose SE pin does not come from ``scan_en``, which covers this fault in a
netlist.

The occupancy crossing mutant loads its held word in the cycles before the
request rises instead of at that edge. In steady traffic its copy is one core
cycle older. After power-up or a core reset, the first copy is taken before
the mutant has loaded the word, so it carries what the word held before.
From flops started at ones it carried 63 for every slice, which the power-up
reads catch, and from a start of zeros it carries 0. After a core reset it
carries the count from before the reset for one more round trip. With 1 to 8 open lines in the slices and core resets
of 12 to 60 cycles, ``OCCUPANCY`` read 0 about 13 ns after ``core_rst_n``
rose on the RTL and about 33 ns after with the mutant. Both lie within the
delay of section 3 of the Interface counted from the end of the reset, so
that case has no check.

The two chain cases were also run on a copy of the RTL, built apart from the
project, in which one output of the age matrix is forced to 0 or 1 for one
pair of entries in every slice, or the stream compare of one entry is forced
to 0. The pairs were (0, 1), (0, 28), (0, 30), (1, 27), (3, 20), (9, 15),
(12, 13), (14, 22), (25, 26), (26, 28), (27, 28) and (29, 30), and the
entries 0, 5, 13, 25, 27, 28, 29 and 30. The table below gives the faults
that failed a run of the twelve, with the bench before and after the cases.

==============================================  ========  ========
Fault, in every slice                           Before    After
==============================================  ========  ========
Lower entry never has the higher one ahead      3 of 12   11 of 12
Lower entry always has the higher one ahead     12 of 12  12 of 12
Higher entry never has the lower one ahead      11 of 12  12 of 12
Higher entry always has the lower one ahead     9 of 12   11 of 12
Stream compare of one entry stuck at 0          8 of 8    8 of 8
==============================================  ========  ========

The faults left were those of the pair (29, 30) with entry 30 the older,
which the chain cases of that bench, with chains of at most 28 lines, did not
reach. The stream compare faults in every slice failed the workload or
``ordering`` run even before the cases, whereas the seed-2 mutant in slice 1
alone did not.

The checks were then run by ``signoff`` with the new cases. The results are
listed below.

==============================================  =====================================
Check                                           Result
==============================================  =====================================
Bench, twelve runs                              all pass, 8.2 s of simulation
Bench, slice configuration                      all pass, 6.7 s of simulation
Mutants, seed 2, all modules                    28 of 30 caught (85% needed)
Mutants, seed 2, control logic                  19 of 20 caught (70% needed)
Mutants, default draw, all modules              30 of 30 caught
Mutants, default draw, control logic            20 of 20 caught, 1 proved equivalent
Mutants, slice configuration, all modules       26 of 30 caught
Mutants, slice configuration, control logic     19 of 20 caught, 1 proved equivalent
==============================================  =====================================

The survivors are those of the table above that no run can see. The
power-up reads, which start every run, caught the crossing mutant in the
``model_cases`` run.

6 Readings of the Interface
===========================

6.1 Order and timing
--------------------

The points below are where the Interface leaves room and the testbench takes
one reading.

- Lines of one address leave in the order of their writes even when their
  masks are disjoint, as the table of section 6.3 says, although rule 4 of
  section 5.3 asks this only of lines that carry the same byte.
- Closed lines of one slice with no dependency between them leave in the
  order of their allocation. The Interface leaves that order free (section
  5.3, rule 2), but the Specification (section 3.2, rule 6) picks the oldest
  eligible line by an age matrix set at allocation, and the slice output
  queue and the release buffer keep the pick order. Only the held full
  lines of the slices run and the full lines held behind a strongly ordered
  chain in the same run are checked against it, since the reference model
  does not predict the pick order.
- A back-to-back full line must leave within 10 cycles of its acceptance, the
  requirement for a full-line write with no contention. The Interface gives
  the latency only for an idle block.
- A line filled by merging must leave within 16 cycles of its last write.
- A lone partial line in an idle block must leave within 16 (*T* + 1) + 32
  cycles, the bound of section 5.3 rule 5 with no line ahead of it.
- While ``rel_ready`` is 1 and lines wait, the release port must transfer a
  line in every cycle, also in the cycle after ``rel_ready`` returns to 1.
  The Interface (section 6.2) states this for ``rel_ready`` held at 1.
- While one slice is nearly full and IN1 is empty, writes for other slices
  must be taken at one per cycle. The Interface (section 6.2) promises that
  rate only while no slice is nearly full, but the Specification (section
  4.3) stalls IN1 only for a write that waits for its own slice.
- While a line waits for ``rel_ready``, only the bytes under its mask are
  compared, since the others carry no defined value.
- A write counts as entering the block at its handshake, so a write accepted
  before a ``STREAM_ENABLE`` write keeps the old value however long it waits
  inside.
- The core domain stays in reset for at least four edges after the assertion
  (Interface, section 7.1), which the bench reads as ``in_ready`` and
  ``rel_valid`` at 0 after the first four edges of every core reset.

6.2 Merging into a full line
----------------------------

Section 5.2 closes a line when its mask becomes all ones, but the mask is
merged two stages after the address compare. The model therefore accepts a
write that joins a line within two cycles of the write that filled it, and at
any distance when a strongly ordered write was pending or a slice held *E* - 1
or more pending writes when the filling write was accepted, since either can
hold that write while later ones catch up.

6.3 Occupancy
-------------

``OCCUPANCY`` counts the lines held in the entries of a slice, and a line
picked for release no longer counts (Interface, section 3). An open line stays
in its entry, so counts of open lines are checked exactly. The model does not
predict when a closed line is picked, so counts taken while closed lines wait
with the release port stopped are checked only against the number of lines
written, and against *E* - 1 to *E* while a full slice holds the port. A slice
filled with one-byte lines behind a stopped release port must read exactly
*E* once its output queue and the release buffer are full, because no line
can then be picked.

7 Not checked
=============

The testbench leaves the items below unchecked.

- Whether a zero-byte write directly behind a line joined it or left as an
  empty line of its own is not fixed, except where the rules of section 5.2
  of the Interface leave only one choice.
- The outcome of an AHB address phase taken at the first fabric edge of a
  reset is not stated in the Interface, so it is not driven.
- The exact release cycle of a line closed by its timer is checked only in the
  directed timer cases, and which writes merge is checked exactly only where
  the Interface fixes it.
- The order of unrelated lines is checked only for the held lines of the
  ``slices`` run (section 6.1).
- The chain cases of the ``slices`` run pair every two of entries 0 to 30 in
  both orders of age. Entries 31 and 32 fill only as the slice reaches its
  threshold, so their pairs are reached only by the nearly full cases and the
  case that fills every entry.
- A reset pulse shorter than a cycle is allowed for either domain (Interface,
  sections 2.1 and 7), but only the core reset is pulsed for half a cycle.
  The shortest fabric reset of the bench spans six ``fabric_clk`` rising
  edges.
- The phase of the merge timer tick after a core reset is not stated in the
  Interface, so only the timer bounds of section 2.4 are checked.
- What ``OCCUPANCY`` reads while the core domain is in reset is not stated in
  the Interface. The RTL keeps the value copied before the reset, and no
  check covers reads in that time beyond their range.
- Scan, ``test_mode`` and the crossings' internal timing are not exercised.
- ``OCCUPANCY`` during traffic is checked only for range.
- Every fill of the ``steer`` run fails unless the slice holds the inbound
  port, but which write waits in IN1 and which in IN0 when the stall ends is
  shown at the ports only for W1 and for the three stalls that end with IN1
  empty, because a write behind must then be refused. The other cases were confirmed by the monitor of section 5, once
  with three copies of IN1 and once with six, so a change in the number of
  writes that a slice takes can move them without a failure.
- The ``gatesim`` check has run only on the slice's synthesized netlist,
  which has no scan chains. It has not run on the slice's final netlist,
  which has not been built yet, nor on the top's netlists.
