Model checking of the ordering rules
====================================

1 Models
--------

The ordering rules of the Analcime-WCB Specification (section 3.2, rules 1 to
7) and the pipeline that carries them (sections 4.1 and 4.3) are checked with two Murphi
models before the slice RTL is written. Both are explicit-state models for
rumur 2025.02.02 (Debian package ``rumur``). ``make model`` builds and runs
them, and ``make -C model fault`` runs each of them once per deliberately
broken rule.

The message model (``model/wcb_message.m``) treats the top, two slices and the
mesh as agents that exchange writes, merge reports, close requests and lines,
each step atomic. A message that arrives in a state that does not expect it
is an error (a merge report or a grant against a zero count, a write for a
full slice, a second open line for one address, an entry freed twice). It
holds rules 1 to 7 as written: the hit rule, allocation with the closing of
older lines of the same address, the closing and the dependency row of a
strongly ordered write, the four close reasons, the oldest-ready pick by age
matrix, the per-slice output queue and release buffer, and the per-stream,
per-slice counts with the hold in IN0 and its close requests.

The pipeline model (``model/wcb_pipeline.m``) steps one core clock edge per
rule. It holds IN0 with its two-entry skid buffer and the hold check, IN1 with
the count increment at its load, the counts, and one slice of three entries
with the design's ``wr_ready`` threshold of one: S0 (match and allocate,
dependency and age rows, closes), S1 (data SRAM write, mask copy A read), S2
(merge with the forwarding bypass, both mask copies written, close on full),
the pick from registered state, R0 with the captured address and stream, and
the output queue. The SRAMs are modelled word by word, and every word of a
free entry is undefined after its release read, so a read of stale contents is
an error. The other slice is a count per stream that drains one write at a
time. Each cycle chooses the inbound write, a merge timer expiry, a grant and
a drain of the other slice.

The parameters of the two models are listed below.

=======================  ===========================  ===========================
Parameter                Message model                Pipeline model
=======================  ===========================  ===========================
Streams                  2                            2
Slices                   2                            1, and a count for a second
Entries per slice        3 (2 without timers)         3
``wr_ready`` threshold   admit on any free entry      1
Line addresses           2                            2 in the slice, 1 outside
Bytes per line           2                            2
Writes per run           3                            3
Output queue             1 line                       2 lines (4 in the design)
Release buffer           2 lines                      not modelled
Merge timers             on or off, per start state   on or off, per start state
Fault switch             ``FAULT`` constant, 0        ``FAULT`` constant, 0
=======================  ===========================  ===========================

Streams, line addresses and, in the message model, slices are scalarsets, so
rumur reduces the runs by symmetry. The two address-to-slice maps (both
addresses in one slice, one address in each) are start states of the message
model.

2 Properties
------------

Each write carries its arrival number at the inbound pins, and each byte of a
line holds the number of the write that wrote it last. A ghost set of member
writes travels with every line. The checks below are evaluated in every state
or at every release.

==========  =====================================================================
Class       Check
==========  =====================================================================
Ownership   A write inside the slice is a member of exactly one line (entry, R0,
            queue or release buffer), and of none once it has left. An entry is
            allocated only when free and freed only when valid. No SRAM word of
            an entry is written before its release read.
Count       Each count equals the writes in IN1 and S0 for its slice, plus the
            lines of its stream held in the slice, plus merge reports not yet
            applied. A merge report or grant never meets a zero count.
Data        Every released byte is the newest member write to it, every member
            byte is present, the mask equals the union of the member byte
            enables, and no older write to that byte is still inside the
            block. The address and stream are those of the members.
Order       A strongly ordered write leaves only after every earlier write of
            its stream. No write merges into a line that a strongly ordered
            write of its stream arrived behind (rule 1 and the third
            invariant).
Structure   Every dependency points at an older closed line, and the age order
            is total and strict.
Progress    With timers, every write can leave (message model). Without timers,
            no write waits at the port or in the pipeline and no closed line
            stays (both models), so no write needs a merge timeout to move.
==========  =====================================================================

Relaxed writes may pass anything, so they have no order check of their own.
The deadlock check of rumur is off, because a run that has used all its
writes ends in a legal idle state. Progress is proved by the liveness
properties instead, each of which requires that its goal can be reached from
every reachable state.

Cover properties confirm that the colliding cases are reached: a held strongly
ordered write, a slice full or at the threshold with an open line, a line in
every entry of the pipeline model's slice, a line waiting on a dependency, a
merge report applied after its line's grant, a back-to-back merge that uses
the forwarding, an entry reallocated while its line is in R0, and a write
waiting for ``wr_ready``. In the last run every cover is reached, the line in
every entry 1,368 times.

3 Results
---------

The table gives the last ``make model`` run, with four threads on a 15-core
machine. Run times depend on the other jobs on the machine, and four earlier
runs of the message model took between 36 s and 46 s.

==============  ==========  ==========  ===========  ======  ==============
Model           States      State size  Rules fired  Time    Result
==============  ==========  ==========  ===========  ======  ==============
wcb_message     1,011,547   343 bits    2,554,232    30 s    No error found
wcb_pipeline    560,224     290 bits    1,558,192    30 s    No error found
==============  ==========  ==========  ===========  ======  ==============

Both models were cut down to stay well under five minutes. The message model
first ran with four writes and without symmetry reduction, and it had not
finished after 10 minutes (about 40 million states). With four writes and
timers off it still needed 14.8 million states and 646 s. It therefore runs
three writes, and without timers it uses two entries per slice so that three
writes can fill a slice and leave the next one waiting. An earlier version of
the pipeline model proved progress with timers too (the goal of an empty
block), and that run took 290 s, so progress is now proved without timers
only. The pipeline slice has three entries, so that three writes can fill it.
With five entries the covers of a slice at the threshold with an open line,
of a line in every entry and of a write waiting for ``wr_ready`` are not
reached.

The models leave out the parts below, and the testbench must cover them.

* Message model: output queue depth above one, the order of the round-robin
  arbiter (any slice with a line may win, which includes it), the latency of
  the close request (it closes lines in every slice in one step), and the
  stream enable (a stream with merging disabled behaves as a line whose timer
  expires at allocation, which the timed runs contain).
* Pipeline model: merging and ordering inside the second slice (its writes
  are lines of their own and leave in arrival order), the 8-to-1 gather, the
  release buffer and ``rel_ready`` (a grant removes the line from the output
  queue at once, a cycle before the design's pop), more than one timer expiry
  per cycle, the stream enable, the registers and resets. Its output queue
  holds two lines instead of four, so that three writes can meet the credit
  stall.
* Pipeline model: progress with timers running. It rests on the structure
  invariant and the count invariant, which hold in the timed runs, and on
  the progress proved without timers.
* Pipeline model: three writes can fill the three entries, but no fourth
  write is left to reach the full slice, so the assertion that no write
  reaches a full slice cannot fire in the committed run. Runs with two
  entries test the threshold instead. With a threshold of zero the assertion
  fires, and with the threshold of one it does not, so one is the smallest
  safe threshold. Rule 7 of section 4 derives it.

4 Rules fixed by the models
---------------------------

The rules of the Specification (section 3.2) and its stage table (section
4.1) leave the points below open or fix them only in part. The models use
them, and the specification must state each of them as a rule.

1. The top steers a write only to a slice whose ``wr_ready`` is high, even
   when the write will hit an open line.
2. The order of writes is their order at the inbound pins. A strongly ordered
   write fences only the lines of its stream that earlier writes allocated. A
   later relaxed write of the stream may merge into the strongly ordered
   write's own line.
3. The count of a stream and slice is, after every edge, the writes of that
   stream in IN1 and S0 for that slice, plus the stream's lines in the slice
   (entries, R0 and output queue), plus merge reports not yet applied. It
   rises at the IN1 load, falls by one for each merge report and by one at
   each grant, and resets to zero.
4. The close request of a held strongly ordered write goes to every slice,
   including the write's own slice, in every cycle of the hold. It comes from
   the hold check of IN0 in the same cycle, and a slice closes every open
   line of that stream at the end of that cycle.
5. The merge report is registered in the slice, and the top applies it one
   cycle after the hit.
6. IN0 holds one write and the skid buffer two more. ``in_ready`` is
   registered and is high only when at most two writes are held after the
   edge. IN1 loads from IN0 when IN1 is empty or its write leaves at the same
   edge.
7. ``wr_ready`` is registered as "free entries after the edge greater than
   one", counted after the allocation of that edge, and IN1 uses it in the
   next cycle. With this timing at most one write allocates after
   ``wr_ready`` falls (the one loaded into S0 at that edge), so with the
   threshold of one every entry can hold a line and no write finds the slice
   full.
8. The close of the oldest open line at the threshold uses the free entries
   at the start of the cycle.
9. A merge timer starts at allocation and is not restarted by a merge, so
   lines time out in age order.
10. S0 allocates the lowest-numbered free entry. An entry freed by a pick at
    the end of cycle c may be allocated in cycle c+1, and its SRAM words are
    then first written at the end of cycle c+2.
11. An SRAM read and write of one word at the same edge return the old
    contents. The S2 forwarding covers mask copy A, and the release read never
    meets a write to its entry.
12. The output credit of the pick is the queue depth less the lines picked
    and not yet popped, taken from registers, without the pop of the same
    cycle.
13. The arbiter grants one line per cycle across all slices, and the count
    falls at the edge that registers the grant.

5 Findings
----------

Neither model found a fault in rules 1 to 7 or in the stalls and bypasses of
the Specification (section 4.3). The runs with one rule broken (section 6) show that each check can
fail and that the close request, the count increment at the IN1 load, the
capture in R0, the S2 forwarding and the threshold close are all needed.

The dependency row never changes the pick. Both models pass unchanged when
the pick ignores it (message model 1,011,547 states in 39 s, pipeline model
560,224 states in 29 s). Every dependency points at an older line that was
closed no later than the allocation of the dependent line, and the last hit
on that older line was in S0 before that allocation. By the time the dependent
line has left its own S1 cycle, the older line is closed, has no write in S1
and shares the output credit, so the oldest-first pick takes it first. No
testbench case can therefore detect a fault in the dependency matrix, and its
mutants are equivalent at the ports. The requirements call for the matrix,
so it stays as a second guard behind the age order, and the mutant report
must list its survivors as equivalent.

Removing the close request of a held strongly ordered write makes a write
wait forever without timers in both models (message model 990,987 states in
38 s, pipeline model 558,792 states in 27 s). The close request is therefore
part of the progress argument and not only a way to shorten the hold.

6 Counterexamples and testbench cases
--------------------------------------

Every counterexample below comes from a run with one rule broken on purpose,
because the models as written found none. Traces count cycles from the
handshake at the pins (cycle 0), as the stage table of the Specification
(section 4.1) does. "Line A" and "line B" are two line addresses in one slice
unless the trace says otherwise.

The runs of the last ``make -C model fault`` are listed below. Each must
report an error, and the target fails otherwise. A run stops at its first
error, so its state count depends on the timing of the four threads and
changes from run to run.

======================  ================================  ========  =====  ==================================
Run                     Broken rule                       States    Time   Check that failed
======================  ================================  ========  =====  ==================================
wcb_message_fault1      strongly ordered write may hit    75,995    1 s    merge behind a strongly ordered write
wcb_message_fault2      no hold in IN0                    125,347   1 s    merge behind a strongly ordered write
wcb_message_fault3      rule 3 dropped                    77,929    1 s    strongly ordered write passed a write
wcb_message_fault4      no close of the oldest open line  912,471   29 s   progress
wcb_pipeline_fault1     count rises at IN1 dispatch       10        0 s    count invariant
wcb_pipeline_fault2     address and stream from entry     82,222    1 s    read of a freed entry's address
wcb_pipeline_fault3     no S2 forwarding                  48,275    0 s    mask read of an unwritten entry
wcb_pipeline_fault4     no threshold close                590,064   30 s   progress
======================  ================================  ========  =====  ==================================

Further runs with local edits, not kept in the files, show the remaining
checks failing. A pick that takes the youngest closed line and ignores the
dependency row fails the data check (74,926 states), a pick that leaves its
entry valid fails the ownership check (1,430 states), and a steer without the
count increment fails the count invariant (10 states). Fault 3 of the message
model with the merge check removed fails the order check. Faults 1 and 2 of
the pipeline model with the count invariant removed, or with the address read
only from valid entries, fail the order check (32,126 states) and the address
check (90,400 states).

The traces and the testbench cases that they call for follow. Each trace was
printed by a run of its fault, and a repeated run may print another trace of
the same fault.

``+test=strong_own_lines`` (message fault 1). Three strongly ordered writes of
stream 1 to byte 1 of line A arrive in a row. With the fault the second and
third merge into the first write's line, and the third merges behind the
second. The testbench sends this sequence and checks that three lines leave,
in order.

``+test=strong_fence_other_slice`` (message fault 2). A strongly ordered
write of stream 1 opens line A in slice X, and a strongly ordered write of
stream 1 to line B in slice Y follows. A relaxed write of stream 1 to line A
comes third. Without the hold the second write reaches slice Y at once, and
the third merges into line A behind it. The testbench checks that line A
leaves before line B and that the third write leaves in a line of its own.

``+test=strong_closes_stream`` (message fault 3). A strongly ordered partial
write of stream 1 opens line B, and a strongly ordered full line of stream 1
to line A in the same slice follows. With the fault line B stays open and
line A leaves first. The testbench checks that line B leaves first.

``+test=threshold_close`` (message fault 4, pipeline fault 4, design review
R12). In the pipeline trace a strongly ordered partial write of stream 1
opens line A in cycle 3, and a relaxed partial write of stream 0 opens line B
in cycle 4, so the free entries fall to one and ``wr_ready`` falls. A strongly
ordered write of stream 1 to line B arrives in cycle 3 and waits in IN1 from
cycle 5. Without the threshold close and without timers both lines stay open
and the write waits forever. The testbench runs partial writes to one slice
at the largest ``MERGE_TIMEOUT`` and checks that the waiting write enters the
slice long before the timeout.

``+test=count_at_in1_load`` (pipeline fault 1, design review R1). A strongly
ordered full line of stream 0 to the slice arrives in cycle 2, and a strongly
ordered write of stream 0 to the other slice in cycle 3. With the fault the
count is still zero in cycle 4, when the first write is in IN1 and the second
is checked in IN0. The second write reaches the other slice in cycle 6 and
leaves there while the first line is still in the slice. The testbench sends
such pairs, with a partial first write and gaps of zero to two cycles, and
checks the order at the release port.

``+test=entry_reuse_after_pick`` (pipeline fault 2, design review R4). A
strongly ordered partial write of stream 1 opens line A in entry 0 in cycle 3,
and a strongly ordered write of stream 1 to line A allocates entry 1 in cycle
4, closing entry 0. Entry 0 is picked in cycle 5 and read in R0 in cycle 6,
and a strongly ordered write of stream 1 to line B allocates entry 0 in cycle
7. With the fault the line of entry 0 leaves the queue with the address of
line B. The testbench sends lines to one slice so that an entry is reallocated
while its old line is still in the output queue, and checks the address and
stream of every released line.

``+test=merge_back_to_back`` (pipeline fault 3). Two relaxed writes of stream
1 to byte 0 of line A arrive in cycles 0 and 1. The first allocates entry 0 in
cycle 3, and the second hits it in cycle 4. In cycle 5 the first writes mask
copy A at the edge where the second reads it, so without the forwarding the
second merges a stale mask. The testbench sends partial writes to different
bytes of one line in consecutive cycles and checks that every byte leaves.

``+test=held_write_closes_lines`` (close request removed, both models). In
the pipeline trace a relaxed full line of stream 1 to line A arrives in cycle
0, a strongly ordered partial write of stream 0 to line A follows in cycle 2
and opens a new line, and a strongly ordered write of stream 0 to the other
slice arrives in cycle 5 and is held. With no close request and no timer the
second line never closes. The testbench runs this case at the largest
``MERGE_TIMEOUT`` and checks that the held write leaves long before the
timeout.
