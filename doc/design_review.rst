===========================
Analcime-WCB Design Review
===========================

The plan of Analcime-WCB was reviewed against the requirements alone before
design work began. The review worked concrete cases through the plan: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Only
faults that could be shown with a failing case were reported. Rows R1 to R14
came from that review. Rows R15 to R20 were found in the same way while the
specification was written, and rows R21 to R23 by a second review of the plan.
Rows R24 and R25 came from the slice's timing after its clock tree. Rows R26
to R34 came from a review of the copies of IN1, an architecture change made
after the top's first routed runs, against the requirements and the
specification alone. Rows R35 to R43 came from two reviews of the same kind,
one of the split of IN1 into one copy for each slice column and one of the
hub's copies and the read pointer's copies. The fixes are in the Analcime-WCB
Specification except where a row says otherwise.

High severity marks lost, repeated or misordered data, a deadlock, or a target
that cannot be met. Medium marks a target met only after a change, or a stated
bound that the design does not keep. Low marks a figure or a constraint to
correct, with no target at risk. The results of the covering tests and runs
are recorded in runs/ and in the README's table.

The findings are listed below.

+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| ID  | Sev.   | Failing case                         | Fix or reason for none          | Covered by                     |
+=====+========+======================================+=================================+================================+
| R1  | high   | A relaxed partial write of stream 3  | The count rises at the edge     | Testbench case of this pair.   |
|     |        | to slice 2 is followed in the next   | that loads IN1, and the hold    | Pipeline model with IN0, IN1   |
|     |        | cycle by a strongly ordered write of | check runs in IN0 on those      | and the counts.                |
|     |        | stream 3 to slice 5. With the count  | counts (rule 7).                |                                |
|     |        | raised only when IN1 passed the      |                                 |                                |
|     |        | write on, the check of the second    |                                 |                                |
|     |        | write read zero, so it left ahead of |                                 |                                |
|     |        | the first while the first line was   |                                 |                                |
|     |        | still open.                          |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R2  | high   | A strongly ordered write that waits  | None. The requirements place    | Runs printing                  |
|     |        | in the top stalls all 32 streams.    | the hold on the write in the    | ``flagged_writes_per_kcycle``  |
|     |        | Data-then-flag traffic with short    | top. The stall is stated in the | and                            |
|     |        | messages drops to about 400 writes   | Specification (section 3.5) and | ``strong_writes_per_kcycle``,  |
|     |        | per 1,000 cycles, and one strongly   | the Integration Notes (section  | recorded in the README.        |
|     |        | ordered stream that changes slices   | 5), and its cost is measured.   |                                |
|     |        | to about 143.                        |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R3  | medium | A full line closing in S2 and a hit  | The pick reads only flops. A    | Placed timing of both loops at |
|     |        | from S0 on the same line made the    | full-line write closes its line | SS. Latency run.               |
|     |        | pick wait for the address compare.   | at allocation, a line filled by |                                |
|     |        | The two one-cycle loops then ran in  | merging becomes eligible in the |                                |
|     |        | series, about 1,170 ps at SS against | cycle after it closes, and      |                                |
|     |        | about 1,140 ps.                      | eligibility has no S0 term      |                                |
|     |        |                                      | (rules 5 and 6). The latency    |                                |
|     |        |                                      | stays at 9 cycles.              |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R4  | medium | Entry 0 is picked in cycle 5 and     | The address and stream are      | Testbench case of two full     |
|     |        | allocated again in cycle 6, before   | captured in R0 at the pick      | lines to one slice three       |
|     |        | its line reaches the output queue in | (Specification, section 4.3).   | cycles apart, on different     |
|     |        | cycle 7. With the address and stream |                                 | streams. Pipeline model.       |
|     |        | read from the entry, the old data    |                                 |                                |
|     |        | leaves at the new address and the    |                                 |                                |
|     |        | wrong stream's count falls, which    |                                 |                                |
|     |        | can hold the next strongly ordered   |                                 |                                |
|     |        | write of that stream forever.        |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R5  | medium | A message model with three entries   | The message model admits a      | Both models, run by ``make     |
|     |        | per slice and a ``wr_ready``         | write whenever an entry is      | model``, with the cover of a   |
|     |        | threshold of three never admits a    | free. The pipeline model has    | line in every entry of the     |
|     |        | write.                               | three entries with the design's | pipeline slice.                |
|     |        |                                      | threshold of one, so that three |                                |
|     |        |                                      | writes can fill it.             |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R6  | high   | With the gather in the hub, every    | The arbiter and the gather      | Global route of the top        |
|     |        | bus of slices 2 to 7 crossed x = 316 | moved to the right half, into   | without overflow, with its     |
|     |        | between y = 158 and 316, about 4,300 | the channel that slices 2 to 5  | congestion map in runs/.       |
|     |        | to 4,600 wires against about 3,000   | face, with the release buffer   |                                |
|     |        | to 3,700 tracks.                     | and the ``rel_`` pins above     |                                |
|     |        |                                      | slices 2 and 3. About 1,900     |                                |
|     |        |                                      | wires cross (track count        |                                |
|     |        |                                      | corrected by R18).              |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R7  | medium | Grant and gather from slice 7 in one | The arbiter registers a one-hot | Placed and flat timing of the  |
|     |        | cycle took about 1,060 ps with       | grant in cycle 7 from queue     | gather path at SS.             |
|     |        | derate and uncertainty, and failed   | counts that include the line    |                                |
|     |        | once the 100 ps of allowed skew was  | being read, and the gather in   |                                |
|     |        | counted.                             | cycle 8 starts from flops.      |                                |
|     |        |                                      | Boundary budgets add up to the  |                                |
|     |        |                                      | period less uncertainty, skew   |                                |
|     |        |                                      | and derate (Specification,      |                                |
|     |        |                                      | section 12.1).                  |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R8  | high   | Sixty SRAMs at 2.5 mW in two bands   | The top is fed over 16 um bump  | ``signoff`` IR-drop check at   |
|     |        | come to about 3.8 W/mm2. With one    | footprints every 50 um for each | both levels, and the first     |
|     |        | feed point per bump at 50 um, the    | rail, and the M8 and M9 widths  | grid analysis in runs/.        |
|     |        | drop of the top scales to about 2.4% | come from a first grid analysis |                                |
|     |        | on average and about 6% in the       | at the workload's power, wider  |                                |
|     |        | bands, against its 2.5% part of the  | over the bands.                 |                                |
|     |        | limit.                               |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R9  | medium | The locked cell limits are 48,000    | None. The requirements call the | Cell counts at each synthesis  |
|     |        | and 36,000, twice the estimates, so  | counts estimates, and synthesis | and placement in runs/.        |
|     |        | with the size check's factor of 1.5  | settings alone move a count by  |                                |
|     |        | a slice of 72,000 cells would pass.  | half, so the limit is a ceiling |                                |
|     |        |                                      | at twice the estimate.          |                                |
|     |        |                                      | ``ENTRIES``, set from the first |                                |
|     |        |                                      | placed count, brings the size   |                                |
|     |        |                                      | to the estimate.                |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R10 | medium | Ten macros along the 148 um bus edge | Only the eight data macros      | Slice placement utilization    |
|     |        | left pin channels of 6.4 um, each    | stand on the bus edge, with 10  | per channel, and global route  |
|     |        | holding 144 slice pins, 208 macro    | um channels, and the two mask   | without overflow.              |
|     |        | pins and at least 216 flops, 55 to   | macros stand behind them        |                                |
|     |        | 73% full.                            | (Specification, section 7.8).   |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R11 | high   | With ``rel_ready`` registered, the   | The read pointer and count of   | Testbench runs with one-cycle  |
|     |        | release stage popped on the old      | the release buffer take the raw | and long ``rel_ready`` pulses. |
|     |        | value, so a line was lost when the   | handshake, and ``rel_data``     |                                |
|     |        | mesh stopped and sent twice when it  | comes from a mux selected by    |                                |
|     |        | resumed.                             | the pointer flops.              |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R12 | high   | A slice with 32 open partial lines   | The oldest open line closes in  | Testbench case                 |
|     |        | drops ``wr_ready``. No write can     | every cycle in which the free   | ``+test=threshold_close``, 34  |
|     |        | then reach S0, so its oldest line    | entries are at or below the     | one-byte writes into one slice |
|     |        | never closed and the port waited for | threshold of one (rule 5).      | at the largest                 |
|     |        | the merge timeout.                   |                                 | ``MERGE_TIMEOUT``, none        |
|     |        |                                      |                                 | waiting more than 64 cycles.   |
|     |        |                                      |                                 | Pipeline model.                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R13 | high   | A core reset pulse shorter than a    | Every core flop takes the       | Testbench run with a           |
|     |        | cycle held the top in reset for two  | synchronized reset through the  | half-cycle core reset in       |
|     |        | edges and released the slices two    | same two registers, and the     | mid-traffic.                   |
|     |        | edges later. A merge report from a   | synchronized reset lasts at     |                                |
|     |        | slice still running drove a count    | least four cycles.              |                                |
|     |        | below zero, and the next strongly    |                                 |                                |
|     |        | ordered write of that stream waited  |                                 |                                |
|     |        | forever.                             |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R14 | medium | ``in_ready`` and ``rel_valid`` came  | Both are gated by the           | Testbench runs with each reset |
|     |        | from synchronously reset flops and   | synchronizer output, and the    | alone, asserted mid-cycle      |
|     |        | stayed high until the edge after the | clocks run for four edges       | during traffic, and an access  |
|     |        | reset was asserted, so a domain in   | during reset.                   | in the first cycle after it    |
|     |        | reset could accept a transfer.       |                                 | ends.                          |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R15 | high   | With two lines in the release buffer | The arbiter grants on the count | Workload run, figure           |
|     |        | and a grant that may not count on a  | of the cycle, its grant in      | ``relaxed_writes_per_kcycle``. |
|     |        | pop, the arbiter can grant in at     | flight and the pop of the       | Testbench case with closed     |
|     |        | most two cycles of three when it     | cycle, so two lines carry one   | full lines in every slice and  |
|     |        | sees the count of the same cycle,    | line per cycle. ``rel_ready``   | ``rel_ready`` held at 1,       |
|     |        | and two of four when it sees the     | then also reaches the grant     | expecting one line per cycle,  |
|     |        | count a cycle late (counted cycle by | flops, with about 500 ps inside | and with ``rel_ready`` pulsed. |
|     |        | cycle with ``rel_ready`` held at 1). | the block (Specification,       |                                |
|     |        | That is 667 or 500 lines per 1,000   | section 4.4).                   |                                |
|     |        | cycles against one line per cycle.   |                                 |                                |
|     |        | The workload makes four lines from   |                                 |                                |
|     |        | seven writes, so at 500 the goal of  |                                 |                                |
|     |        | 950 writes (543 lines) cannot be     |                                 |                                |
|     |        | met.                                 |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R16 | medium | The depth of the slice output queue  | The output queue holds four     | Testbench case of consecutive  |
|     |        | was not set. A pick in cycle 5 gets  | lines (2,484 flops per slice).  | full-line writes to one slice, |
|     |        | its credit back in cycle 9, so with  | Queue bits that do not fit in a | expecting one line per cycle   |
|     |        | two lines, 16 full-line writes to    | pin channel are placed behind   | at the release port. Pipeline  |
|     |        | slice 0 leave at one line in two     | it, and ``ENTRIES``, set from   | model.                         |
|     |        | cycles, slice 0 fills and the        | the placed count, absorbs the   |                                |
|     |        | inbound port stalls. The             | size (Specification, sections   |                                |
|     |        | requirements ask for back-to-back    | 4.4 and 7.8).                   |                                |
|     |        | releases.                            |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R17 | medium | The Interface (section 5.3, rule 5)  | The bound must count the lines  | Pipeline model, and a          |
|     |        | bounds a partial line at 16 T + 40   | ahead of the line in release    | testbench case of this         |
|     |        | cycles after its first write. With   | order and any wait behind a     | sequence.                      |
|     |        | 32 entries and the reset             | strongly ordered write. The     |                                |
|     |        | ``MERGE_TIMEOUT`` (T = 16, bound 296 | Interface states 16 (T + 1) +   |                                |
|     |        | cycles), send 28 partial writes to   | 8 E + 32.                       |                                |
|     |        | separate lines of slice 0, then 28   |                                 |                                |
|     |        | to each other slice, then one more   |                                 |                                |
|     |        | to each slice. All eight slices then |                                 |                                |
|     |        | close their lines together and take  |                                 |                                |
|     |        | turns at the release port, so the    |                                 |                                |
|     |        | 28th line of slice 0, accepted in    |                                 |                                |
|     |        | cycle 27, leaves near cycle 450.     |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R18 | low    | The count of about 5,600 free tracks | The placement of R6 stands. The | Global route of the top and    |
|     |        | across x = 316 took every M2 and M4  | corrected count is in the       | its congestion map in runs/.   |
|     |        | track from y = 158 to 209, but from  | Specification (section 7.5),    |                                |
|     |        | y = 158 to 199 about 1,900 of them   | and the global route must show  |                                |
|     |        | end 5 um later at the edge of slice  | the crossing and M6 over slices |                                |
|     |        | 4. About 3,640 tracks pass, 2,470 of | 2 and 4 without overflow.       |                                |
|     |        | them on M6, so the 1,900 wires fill  |                                 |                                |
|     |        | about 52% and at least 730 must use  |                                 |                                |
|     |        | M6.                                  |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R19 | low    | The kit update bans HB1xp67 to       | The ECO replaces each banned    | Hold at FF in the sign-off of  |
|     |        | HB4xp67, which are below x1 drive.   | hold buffer with enough BUFx2   | ``wcb_slice_eco`` and          |
|     |        | At FF with 10 ps slew, HB4xp67 gives | cells to keep its delay at FF   | ``wcb_top_eco``, and the ECO's |
|     |        | about 38 ps at 0.72 fF and BUFx2     | and repairs hold again, in the  | run record in runs/.           |
|     |        | about 14 ps at 1.44 fF, so a hold    | pin channels and the space      |                                |
|     |        | path repaired with one HB4xp67 loses | behind them (Specification,     |                                |
|     |        | 24 ps or more when the cell is       | section 13).                    |                                |
|     |        | replaced. The 25 ps setup margin     |                                 |                                |
|     |        | does not cover hold.                 |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R20 | low    | The gating of R14 puts the reset     | Both resets are constrained as  | ``signoff`` early and timing   |
|     |        | pins on paths through the            | asynchronous inputs, with a     | checks of the top's SDC.       |
|     |        | synchronizer's asynchronous clear to | maximum delay of one core       | Testbench reset runs.          |
|     |        | ``in_ready``, ``rel_valid`` and      | period and no hold check on     |                                |
|     |        | ``ahb_hreadyout``. Timed as a        | these paths, each with its      |                                |
|     |        | clocked input with the 590 ps of the | written reason (Specification,  |                                |
|     |        | remaining ports, ``core_rst_n`` to   | section 9).                     |                                |
|     |        | ``rel_valid`` has 1,176 ps less 590, |                                 |                                |
|     |        | 640 and 35 ps, or -89 ps, before any |                                 |                                |
|     |        | cell.                                |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R21 | medium | Full lines wait in every slice and   | Already met by the design. The  | ``latency`` run: 400 full-line |
|     |        | ``rel_ready`` stays high. With a     | arbiter counts the line in      | writes at one per cycle must   |
|     |        | two-line release buffer whose        | flight and takes the pop of the | release a line in each of 200  |
|     |        | arbiter sees only a registered       | same cycle from ``rel_ready``   | cycles, and again with         |
|     |        | count, grants in cycles 7 and 8 fill | (R15, Specification, section    | ``rel_ready`` dropped 36 times |
|     |        | it, the next grant waits until cycle | 4.4), so it grants in every     | for 1 to 4 cycles. An arbiter  |
|     |        | 10, and the port carries two lines   | cycle while lines leave. The    | without the pop of the cycle   |
|     |        | in three cycles. The workload needs  | interface now states one line   | gave 665 lines per 1,000       |
|     |        | only 543 lines per 1,000 cycles and  | per cycle (Interface, section   | cycles there.                  |
|     |        | does not show it.                    | 6.2).                           |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R22 | medium | ``core_rst_n`` is asserted in the    | The synchronizer's output is    | ``resets`` run: the ports may  |
|     |        | middle of a cycle. The synchronizer  | now a register without a clear  | change only at a rising edge   |
|     |        | output, which gates ``in_ready`` and | that takes the cleared chain at | of their clock, with resets    |
|     |        | ``rel_valid``, is cleared at once,   | the next edge. It resets every  | asserted mid-cycle and as      |
|     |        | so both ports fall between clock     | flop of the domain and gates    | half-cycle pulses in traffic.  |
|     |        | edges, and a partner that samples    | the ports, so each port falls   | The check failed on the        |
|     |        | them at its own edge sees an         | just after an edge, one edge    | earlier synchronizer (0.35 ns  |
|     |        | asynchronous signal.                 | before its logic is reset       | after the core edge) and       |
|     |        | ``ahb_hreadyout`` has the same       | (Specification, section 9). The | passes on the new one.         |
|     |        | fault. On release the ports already  | reset pins then reach only the  |                                |
|     |        | rose with the flops behind them,     | clears, which ends R20's paths. |                                |
|     |        | because one register resets both.    | The release bound of            |                                |
|     |        |                                      | ``in_ready`` and                |                                |
|     |        |                                      | ``ahb_hreadyout`` grows to 6    |                                |
|     |        |                                      | edges.                          |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R23 | medium | ``MERGE_TIMEOUT`` is 2 and one       | The timer is loaded at          | ``ordering`` run: one word     |
|     |        | stream rewrites the same 8-byte word | allocation and merges never     | rewritten every 10 cycles, 60  |
|     |        | every 10 cycles. If a merge          | reload it (Interface, section   | times, at ``MERGE_TIMEOUT`` 1  |
|     |        | reloaded the line's timer, the line  | 5.4), in the RTL and in the     | and 2. Each line must leave    |
|     |        | would never close while the rewrites | reference model. At a timeout   | within the bound of Interface  |
|     |        | go on, and the status would never    | of 1 the two readings cannot be | section 5.3. A reloading timer |
|     |        | reach the mesh.                      | told apart, because a timer of  | failed only the second.        |
|     |        |                                      | 1 reaches 0 at the next tick    |                                |
|     |        |                                      | either way.                     |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R24 | medium | The S0 input registers load on the   | The S0 input registers load     | The testbench runs and mutants |
|     |        | acceptance, so wr_valid from the     | whenever the registered         | on the RTL. Slice clock tree   |
|     |        | pins drives the enable of their      | wr_ready is 1, and their        | stage, setup before repair.    |
|     |        | clock gates. The slice budget leaves | contents are read only under    |                                |
|     |        | 260 ps inside the slice, but the     | the S0 valid bit. Every gate    |                                |
|     |        | gates are clocked about 85 ps ahead  | enable now comes from a         |                                |
|     |        | of their flops, and the first clock  | register (Specification,        |                                |
|     |        | tree missed the enable setup by 210  | section 8).                     |                                |
|     |        | ps.                                  |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R25 | medium | The pick's one-hot vector selected   | The registered pick selects     | The testbench runs and mutants |
|     |        | the picked entry's address and       | them in R0. A new allocation of | on the RTL, with the entry     |
|     |        | stream before the R0 register, after | the freed entry writes the      | reuse cases of the pipeline    |
|     |        | the age matrix and the ready terms.  | address at the end of R0 at the | model. Slice clock tree stage. |
|     |        | On global-route parasitics this path | earliest (rule 10 of the        |                                |
|     |        | read -82 ps after the clock tree,    | pipeline model), so the         |                                |
|     |        | and repair there did not converge.   | selection still sees the picked |                                |
|     |        |                                      | line.                           |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R26 | high   | IN1 held a write for slice 7 and IN0 | Copies B and C gate their data  | steer run and mutants on the   |
|     |        | the next one. With one load enable   | by an enable of their own, from | RTL. Flat timing of the first  |
|     |        | for all copies, slice 7's wr_ready   | their valid flops and their own | top placement with the copies. |
|     |        | ran about 300 um to the hub's load   | slices' wr_ready. A copy        |                                |
|     |        | logic and about 210 um back to the   | reloads IN0's write whenever it |                                |
|     |        | clock gate of copy C, within the 841 | holds no stalled write, and its |                                |
|     |        | ps top part of a slice output and    | valid bits decide what a slice  |                                |
|     |        | ahead of a gate clocked early,       | takes (Specification, section   |                                |
|     |        | against the rule that a gate enable  | 4.5). The load enable reaches   |                                |
|     |        | comes from a register.               | only the valid bits, with a     |                                |
|     |        |                                      | budget in section 12.1.         |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R27 | high   | A count that took its stream and     | None needed in the RTL. Copy A  | steer run, case W1 then S.     |
|     |        | slice from a copy loaded one edge    | is the hub's steer register as  | R1's testbench case.           |
|     |        | late would let a strongly ordered    | before, and the hold counts the |                                |
|     |        | write of stream 5 to slice 6 pass a  | write in IN1 for the edge       |                                |
|     |        | relaxed write of stream 5 to slice 2 | before its count rises. Rule 7  |                                |
|     |        | directly ahead of it, with that line | now says so.                    |                                |
|     |        | still open.                          |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R28 | high   | With the valid bits behind the load  | The valid bits have no clock    | steer run: one write then idle |
|     |        | gate, a single write to slice 6 with | gate, hold only while their     | cycles, reset with a stalled   |
|     |        | nothing behind it stayed valid, and  | slice's wr_ready is 0 and clear | write, four-state simulation   |
|     |        | slice 6 took it in every cycle. A    | at the synchronous reset.       | after reset.                   |
|     |        | reset while a write was stalled      |                                 |                                |
|     |        | never reached the copies.            |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R29 | medium | Each output of copies B and C is a   | Counted in sections 4.5 and     | Hold at FF and cell count of   |
|     |        | row from its slices' pins, so every  | 6.2. Each copy output is padded | the first top placement with   |
|     |        | such slice input misses the 120 ps   | once at the copy, ahead of the  | the copies.                    |
|     |        | of hold at FF that the top must      | branch to its slices (section   |                                |
|     |        | keep. About 2,500 hold cells follow, | 12.1).                          |                                |
|     |        | and more after the kit update bans   |                                 |                                |
|     |        | the small delay cells.               |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R30 | medium | The path from IN0 to copy C crosses  | Section 12.1 gives it a full    | Flat timing of the first top   |
|     |        | 290 to 460 um and had no budget, the | period less uncertainty, clock- | placement with the copies.     |
|     |        | same distance on which the path to   | to-output, setup and derate,    |                                |
|     |        | slice 7 missed by 589.1 ps.          | with the in_data and in_be pins |                                |
|     |        |                                      | in the slices' byte order.      |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R31 | low    | Copy A needs 632 flops, not 625, and | Corrected in sections 4.5, 6.2  | Flop count of the top's        |
|     |        | the totals differed between sections | and 10. The 623rd bit is the    | synthesis.                     |
|     |        | 4.5 and 6.2. The 623rd bit of the    | merge enable taken at arrival.  |                                |
|     |        | write was not named, and the scan_en |                                 |                                |
|     |        | load count was stale.                |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R32 | low    | Sections 1, 4.3, 7.3, 7.5, 8 and     | Updated with the change.        | None. Text only.               |
|     |        | 12.1 still described the single      |                                 |                                |
|     |        | broadcast from IN1.                  |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R33 | low    | The lower channel becomes a cell     | The lower channel takes the     | IR drop of the first top       |
|     |        | area for copy C but had no power     | gather channel's grid, and the  | placement with the copies.     |
|     |        | straps in the plan, where the gather | grid analysis covers it.        |                                |
|     |        | channel's cells once dropped 37 mV.  |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R34 | low    | No run stalled IN1, so mutants of a  | A directed run stalls a slice   | steer run, mutants and         |
|     |        | copy's enable or valid bits would    | of each group. The copies are   | equivalence of the top's       |
|     |        | survive, and the plan did not say    | separate instances kept apart   | synthesis.                     |
|     |        | that the three copies stay separate  | in synthesis.                   |                                |
|     |        | registers, which equivalence by      |                                 |                                |
|     |        | register name needs.                 |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R35 | high   | With copy A split, the plan said the | Section 4.5 gives the target    | steer run: writes to other     |
|     |        | hub's target loads only under the    | the valid bit's rule (load,     | copies taken one a cycle       |
|     |        | load enable and also that each       | hold while its slice's wr_ready | beside a nearly full slice     |
|     |        | copy's valid bit equals it. A target | is 0, clear otherwise) and the  | with IN1 empty (slices 1, 4    |
|     |        | left at slice 0 after slice 0 took   | load enable in full. The RTL's  | and 6); a planted target that  |
|     |        | its write, with slice 0's wr_ready   | target already clears when no   | never clears fails them.       |
|     |        | then at 0, would hold a write for    | slice of IN1 is stalled.        |                                |
|     |        | slice 5 in IN0 with IN1 empty.       |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R36 | medium | Synthesis merges equal registers. A  | Every flop of the copies, the   | Placement of top run 32: 624,  |
|     |        | copy's valid bit equals the hub's    | hub's target and the pointer    | 624, 625, 625, 624, 624, 8 and |
|     |        | target bit of its slice, and the     | copies is marked keep. The      | 8 flops.                       |
|     |        | eight read pointer copies are equal, | placement stage stops unless    |                                |
|     |        | so a merge would bring back the long | each copy has its flop count.   |                                |
|     |        | nets that the copies remove.         |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R37 | medium | A copy now stands within about 10 um | Hold is repaired on the top's   | Clock-tree stage of top run    |
|     |        | of its pins, so its 3,746 outputs    | timing at FF. The plan now      | 32: 2,937 hold buffers in the  |
|     |        | have almost no wire delay for the    | quotes the measured count, and  | whole top. The top's ECO.      |
|     |        | 120 ps hold budget at FF. The plan   | the ECO replaces banned hold    |                                |
|     |        | estimated 2,500 hold cells for three | cells as in the slice.          |                                |
|     |        | copies, and a recount gave 7,500 to  |                                 |                                |
|     |        | 11,200 HB4xp67, which the kit update |                                 |                                |
|     |        | bans.                                |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R38 | medium | The feed's branch to the right       | Each bit gets a second buffer   | Placement and global route of  |
|     |        | column runs up to 330 um of M6 over  | in the column channel between   | top run 33.                    |
|     |        | slices 2 and 3 and 300 um of M7,     | slices 2 and 3, at the height   |                                |
|     |        | with no row under it, about 470 to   | of its crossing buffer          |                                |
|     |        | 575 ps of transition at the far      | (sections 7.3 and 7.5).         |                                |
|     |        | copies, and repair could buffer it   |                                 |                                |
|     |        | only in the channels.                |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R39 | low    | The wiring budget counted the M6     | The cuts at x = 502 um are      | Global route of top run 33.    |
|     |        | band over slices 2 and 3 twice at x  | counted over the band that each |                                |
|     |        | = 502 um and put the feed in the     | bus uses: 970 wires, 51% of the |                                |
|     |        | lower channel, where it does not     | M6 tracks over slices 2 and 3   |                                |
|     |        | run.                                 | and the release strip.          |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R40 | low    | A slice's write bus now carries      | Both sections say so. The slice | Testbench and equivalence of   |
|     |        | IN0's next write while its wr_valid  | ignores its write bus while     | the top.                       |
|     |        | is 0, and a stalled write waits only | wr_valid is 0.                  |                                |
|     |        | in its own copy, which sections 4.3  |                                 |                                |
|     |        | and 4.5 did not say.                 |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R41 | low    | No run stalled a copy of the new     | The steer run stalls a slice of | steer run, with faults planted |
|     |        | split while IN0 held a write for the | each copy with writes behind it | in copies B1, C1 and B0.       |
|     |        | copy's other slice or another copy.  | for the copy's other slice and  |                                |
|     |        |                                      | for other copies.               |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R42 | low    | Flop and scan counts and the size    | Sections 4.5, 6.2, 10 and 12.1  | Synthesis and placement timing |
|     |        | tables were left at three copies,    | give 3,128 added flops, about   | of top run 32 (IN1 feed +299.3 |
|     |        | and the length of the path from IN0  | 8,700 scan flops, the synthesis | ps).                           |
|     |        | to the right half's copies did not   | of run 32 and 200 to 650 um.    |                                |
|     |        | follow from the floorplan.           |                                 |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
| R43 | low    | The last read pointer copy drives    | Section 7.4 gives the order:    | Placement timing of top run 32 |
|     |        | the 40 address outputs as well, and  | bytes with their mask bit, then | (+0.6 ps worst, release        |
|     |        | the plan gave no order of the        | the address. The last copy      | outputs met).                  |
|     |        | release pins.                        | drives 112 outputs along 54 um. |                                |
+-----+--------+--------------------------------------+---------------------------------+--------------------------------+
