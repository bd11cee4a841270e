# Analcime-WCB

Analcime-WCB is the inbound write-combining and ordering buffer of a
GPU-facing x16 root port. It takes no-snoop posted writes of up to 64 bytes
from the link's transaction layer, combines writes to the same line in eight
hardened slices of 33 line entries each, and releases whole 64-byte lines
with a byte mask to the coherent mesh while it keeps the ordering of 32
streams. It is built on ASAP7 at 850 MHz, as a slice (`wcb_slice`, ten
`fakeregfile_64x64` SRAMs) placed eight times under a top (`wcb_top`) with a
notched 2:1 outline.

![Routed slice](runs/wcb_slice_route.png)

The routed slice (run 30, whose floorplan run 31 keeps): eight data SRAMs along the bus edge with their
pin channels, the two mask copies at the far edge behind data SRAMs 0 and
7, flops in dark blue and logic in light blue.

![Top after its detailed route](runs/wcb_top_route.png)

The top of run 39 after its fix stage's route (669 violations left), cells
only: the eight slices, the notch at the lower left, the hub between the
notch and the upper slice row, the gather channel between the right-hand
rows, the lower channel and the release strip along the upper edge.

## Status

The design is **not signed off**. The slice has passed its own whole
`signoff` run; its kit-update ECO and the top have not.

The slice (run 31, `runs/slice_run31.rst`) gave **SIGNOFF PASS** for
`wcb_slice` (29 checks, setup +11.6 ps at SS and hold +8.5 ps at FF in the
functional mode), 157.896 by 96.12 um (15,177 um2, within the 15,200 um2
goal), utilization 52.14% (own check). Every slice now holds a line in all
33 entries: `wr_ready` falls when one entry or none is free, the one write
that can still reach S0. The testbench's `slices` run requires 33 lines in
every slice behind a stopped release port (it read 31 on the RTL of run
30). The final trim stopped at +12.1 ps on the SRAM read paths to
`out_data`, so the slice keeps 12 ps of setup for the kit update where
closure aims at 25 ps. The project's scan shift, four-state simulation,
SLVT share and utilization checks pass on it.

The slice's kit-update ECO (`make slice-kit-eco`) on run 31 replaces all
2,316 banned `HB4xp67` and is **not signed off** after three attempts. Its
flow gives ECO 7 (`runs/slice_eco4.rst`), the best of them: sign-off passes
hold, clocks, electrical, DRC, IR drop, equivalence and frozen, but fails
output setup by 19.5 ps on two `out_mask` bits and routing and LVS on the
fix stage's 23 router violations by the slice's lower edge (SIGNOFF OPEN:
every failure is a pending row), and the
project's utilization check reads 53.25%. The cause lies in the frozen
slice: the pin channels between the data SRAMs are full, each replaced cell
needs three more sites there, and legalization pushes cells 10 to 15 um
along them, off the paths that they serve. ECO 7's placement improvement
pulls them back but shortens the clock nets, which lowers the mean arrival
that the output budgets are set against (45 ps of required time).
ECO 8 (`runs/slice_eco5.rst`, commit 75e6cf9) locked the clock drivers and
the cells of critical paths and dropped the improvement, and missed by
128.5 ps in the flow. ECO 6 missed by 458.4 ps. The ECO of run 30's slice
(ECO 5, `runs/slice_eco2.rst`, commit 96a74cb) had passed. Closing it needs
room in the channels (one buffer per banned cell with hold repaired where
it falls short, or a slice run that keeps room there and 25 ps of setup),
which no run has tried.

The top has its inbound pins on both inner edges of the notch: data, byte
enables and address on the hub's lower edge, control, `core_clk` and
`core_rst_n` in the upper 5 um of the vertical edge. Nearly every router
violation of run 38 lay in the rows below the bus edges of slices 0 and 1
and in the gather channel, where the placement had put all IN1 copy flops
on one row. Run 39 (`runs/top_run39.rst`) deals the copy flops over
several heights (densest 1 um band 44.5% and 54.0%), and its fix stage
ended at 669 violations (run 38's: 1,800), nearly all in the gather
channel. Run 40, the present flow from a clean checkout
(`runs/clean_checkout.rst`), adds the grid's via stacks limited to seven
rows: no global-route overflow, 514 violations after the fix stage, setup
-53.5 ps after the trim. Its whole sign-off, DRC included, ends SIGNOFF
OPEN: every failure lies under a pending row. Setup misses by 57.1 ps at SS
on the scan input that `scan_in[0]` feeds, and by up to 14.2 ps on
functional paths of the release buffer; hold passes; IR drop 3.084% on VDD
by the notch's inner corner and 2.708% on VSS (run 39: 2.911% and within
2.5%); 29 LVS shorts and 468 routing markers, 423 in the gather channel;
DRC fails 2 rules at the router's violations (run 39: 5, with the grid's M6
landings, which the seven-row stacks removed); clock slew on one register;
see the table.
The top's own cell count (30,898 counted by sign-off at synthesis, 50,287
in the final database) is far above the 18,000 of the requirements. The
top's ECO is not done: there is no frozen top. `make handoff` gathers the
slice's views; the top's are missing.

RTL freeze: declared at commit 78aa846 (the gather by slice column). Coverage
of lines and branches runs in CI. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and measured results

Each figure names the run behind it. Runs are listed in `runs/runs.rst`.
Slice run 31 and its ECO 6 ran at commit d09b5a6, ECO 7 at commit 558316b
(the present ECO scripts differ from it in comments only), ECO 8 at commit
75e6cf9,
top run 38 at commit 6eb0a78 and top run 39 at commit 558316b. The steps
of `make signoff` from a clean clone of commit daa48f0 repeated slice run 31
and ECO 7 with the same figures and made top run 40
(`runs/clean_checkout.rst`).
Timing figures at placement use ideal clocks and the SS corner with 5%
derate and the specification's uncertainty; figures on paths through an
SRAM rest on its typical-only Liberty (derated 10%) and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Relaxed write throughput | at least 950 writes per 1,000 cycles | 1,000 | testbench `+test=workload`, commit 110e42e |
| Full-line latency | at most 10 cycles | 9 | testbench `+test=latency`, commit 110e42e |
| Full-line release rate | one line per cycle | 1,000 lines per 1,000 cycles | testbench `+test=latency`, commit 110e42e |
| Data-then-flag throughput | recorded | 673.2 writes per 1,000 cycles (676.2 at commit a32b88c) | testbench `+test=flagged,strong`, commit 207270b |
| Single strongly ordered stream | recorded | 111.9 writes per 1,000 cycles | testbench `+test=flagged,strong`, commit a32b88c |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines and branches 100%; top 30 of 30 mutants (20 of 20 in control logic); slice 93.3% of its draw (control logic 100%) | `signoff --only coverage,mutants`, commit c6f55a9; slice run 31 |
| Gate-level simulation | every run from three random starts and all ones | passed (24 of 24) on slice run 31 and on top runs 39 and 40 | `signoff` (gatesim), slice run 31 and top runs 39 and 40 |
| Slice size | about 24,000 cells and 10 macros | 25,808 cells at synthesis (sign-off), 25,422 placed with scan, 10 macros (ENTRIES = 33); 28,670 after the tree and its repair, 29,195 in the final database | slice run 31, `runs/slice_run31.rst` |
| Slice utilization | 52% | 52.14% in the final database (own check, passed) | slice run 31 |
| Slice outline | at most 15,200 um2 (locked goal) | 15,177 um2 (157.896 by 96.12 um) | slice run 31, `signoff` (goals) |
| Slice setup at placement | within about 5% of the period (-59 ps) | 0.0 ps on global-route parasitics | slice runs 20 and 22 |
| SLVT share, slice | at most 28% of cells | 1.9% (564 of 29,195 cells) after the swaps and the trim (own check) | slice run 31 |
| SLVT share, top | at most 28% of cells | 1.6% (801 of 50,287 cells in the final database, own check) | top run 40, `runs/clean_checkout.rst` |
| Channels between slices | at most 10 um | widest 9.72 um (own check) | top runs 39 and 40 |
| Slice after the clock tree | no negative slack | +1.1 ps setup after the tree's repair, -1.7 ps on the global routes and +24.0 ps after the repair at SS on them, no overflow | slice run 31, `runs/slice_run31.rst` |
| Slice routing | no DRC error | 5 violations after the route stage, 0 after the fix stage's whole route; `signoff` routing, LVS and DRC passed | slice run 31, `runs/slice_run31.rst` |
| Slice timing, routed | no negative slack, 25 ps of setup kept for the kit update | +12.1 ps setup at SS and +8.2 ps hold at FF on the extraction after the trim (flow report; the trim stops on the SRAM read paths to `out_data`, so 25 ps are not kept); `signoff` +11.6 ps and +8.5 ps, clocks and electrical passed in both modes | slice run 31, `runs/slice_run31.rst` |
| Top's own size | about 18,000 cells | 30,898 cells counted by `signoff` size at synthesis (32,966 with buffers and ties, 8,708 flops) with IN1 in six copies and the read pointer in eight, 49,586 after repair on the global routes, 50,287 in the final database (see `signoff/pending`) | top run 40, `runs/clean_checkout.rst` |
| Top setup at placement | within about 5% of the period (-59 ps) | +26.3 ps after placement repair (ideal clocks), as in runs 38 and 39 | top run 40, `runs/clean_checkout.rst` |
| Top scan chains | 33 chains, 32 through the slices | stitched; scan shift through all 33 chains and the four-state run after reset passed on the final netlists of top run 40 and slice run 31 (own checks), as on top run 39 | top runs 40 and 39, `doc/netlist_simulation.rst` |
| Top clock tree and routing | no negative slack, no overflow | run 40: setup -66.7 ps and hold -21.0 ps after the clock stage; global route with 15% of each layer kept back: no overflow, -57.4 ps and -16.6 ps after the balance, -44.5 ps and -3.7 ps after repair on the routes; detailed route 31,370, 9,975, 8,410, 1,826 and 753 violations after rounds 0 to 4, the fix stage's whole route 514, nearly all in the gather channel; extracted: setup -89.6 ps, hold +6.6 ps before the trim, -53.5 ps after it (flow report). Run 39: 33 overflows, 988 violations after the route stage and 669 after the fix stage | top runs 40 and 39, `runs/clean_checkout.rst`, `runs/top_run39.rst` |
| Static IR drop, top grid | 2.5% per rail for the top, 3% with the slice | `signoff` IR on the bump sources of the present outline, with the grid's via stacks from M5 to M8 limited to seven rows: 3.084% on VDD by the notch's inner corner and 2.708% on VSS (missed; run 39 with whole stacks: 2.911% on VDD, VSS within 2.5%); the project's IR split 3.308% against 3% (missed); own grid analysis on run 39's placement at TT with 233 mW assumed: 3.01% VDD, 3.04% with the seven-row via stacks (estimate) | top runs 40 and 39, `runs/clean_checkout.rst`, `runs/top_run39.rst` |
| Clocks 850 and 400 MHz: setup and hold at SS and FF, both modes | no negative slack | slice run 31: passed in both modes at SS and FF (setup +11.6 ps, hold +8.5 ps); top run 40: setup -57.1 ps at SS on the scan input fed by `scan_in[0]` (functional paths of the release buffer up to -14.2 ps), hold passed at every corner; run 39: -84.6 ps and -0.6 ps | slice run 31, top run 40, `signoff` (slack) |
| Core skew across the hierarchy | at most 100 ps | run 40 flat over all 67,853 core sinks with both levels' parasitics: 136.7 ps at SS and 134.5 ps at FF (own check, missed; run 39: 143.1 and 132.4 ps); the top's flops alone 64.3 ps at SS and 67.6 ps at FF on the global routes (flow report) | top run 40, `runs/clean_checkout.rst` |
| Slice after the kit-update ECO | no banned cell, same targets, no pin, macro or outline moved | ECO 7 on slice run 31: 2,316 banned `HB4xp67` replaced; frozen, equivalence, hold (+6.4 ps at FF), clocks, electrical, DRC and IR drop passed; output setup -19.5 ps at SS on `out_mask[22]`, 23 router violations and 8 LVS shorts (`signoff`, missed), utilization 53.25% (own check, missed); ECO 8: -128.5 ps and hold -8.0 ps after the trim (flow report, no sign-off run); ECO 6: -458.4 ps. ECO 5 on slice run 30 (commit 96a74cb): setup +6.9 ps, hold +7.3 ps, **SIGNOFF PASS** (30 checks) | slice ECO 7, `runs/slice_eco4.rst`; ECO 8, `runs/slice_eco5.rst`; ECO 6, `runs/slice_eco3.rst`; ECO 5, `runs/slice_eco2.rst` |
| IR drop at sign-off, DRC, LVS, equivalence, crossings | as locked | slice run 31: all passed, **SIGNOFF PASS** for `wcb_slice` (power and IR drop are estimates on the SRAM's typical view and 2.5 mW); top run 40: equivalence, RTL, crossings, power, gate-level simulation, grid, placement, macros, structure and levels passed; **SIGNOFF OPEN** with IR drop 3.084% on VDD and 2.708% on VSS, LVS 29 shorts and routing (468 markers) from the router's violations, DRC 2 rules (M4.S.2 and V4.S.1-2-3, 12 markers at the router's violations); run 39: DRC 5 rules with M6.W.2 at the grid's via stacks (460 markers), 28 LVS shorts | slice run 31, top runs 40 and 39, `signoff` |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | The landing checks (the test command): lock, design, bench, coverage and mutants of the top, the slice's design and bench, the slice flow through global placement with its gates, the floorplan check, and early sign-off of both levels |
| `make bench` | The testbench on the RTL through `signoff` |
| `make model` | Both Murphi models (outside CI) |
| `make slice` | The slice flow to GDS, stage by stage, into `build/wcb_slice` (synthesis, floorplan, grid, placement, scan, clock tree, global route, repair on global routes at SS and then at FF, detailed route, threshold-voltage swaps on the routed database, the fix stage (hold buffers at FF, upsized slew drivers and a new route on the guides), extraction, stream) |
| `make top` | The top flow to GDS, stage by stage, into `build/wcb_top` (synthesis, floorplan, grid, placement, scan, clock tree, global route with the clock balance, repair on the global routes, detailed route, the fix stage (repair on the extracted routes, every net routed again on the guides, fillers), extraction, the trim of threshold-voltage swaps, stream with the slice's GDS merged); it needs the slice built (`make slice`) and makes the slice's views itself (`make -f flow/Makefile slice-views`: the abstract, the route view and a timing model per corner) |
| `make slice-kit-eco` | The kit update's copies (`make kit-update`) and the slice's ECO on its frozen database, into `build/wcb_slice_eco` (replacement, repair, route; repair on its own extracted routes and a second route; extraction, setup trim, stream) |
| `make slice-eco-checks` | The project's own checks on the slice's ECO database: no banned instance, design figures, scan shift and four-state |
| `make handoff` | The hand-off views of each state into `build/handoff` (GDS, netlist, SPEF per corner, the slice's LEF and Liberty per corner, SDC per mode); it stops at the top, which is not routed |
| `make signoff` | Both levels from a clean checkout to GDS and the slice's ECO, the whole `signoff` run of each level, and the project's own checks below; each step runs even when one before it fails, and the target fails if any did; it takes hours and stays out of CI |
| `make scan-shift-slice`, `make four-state-slice` (and `-top`) | The project's own netlist simulations of a level's final netlist: a shift through every scan chain, and a four-state run in which no control output is unknown after reset |
| `make own-checks-slice`, `make own-checks-top` | The project's own checks of the final databases: flat timing and core skew across the hierarchy, SLVT share, utilization, channels, cell counts and the IR split |

`build/` is a scratch folder that every result can be rebuilt into.

## Documents

- `doc/specification.rst`: function, ordering rules, pipeline, memories,
  sizes, floorplan, clocks, resets, scan, power, budgets and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests
  meet.
- `doc/integration.rst`: what the chip team receives and must provide.
- `doc/eco_note.rst`: the kit update's changes by level, with timing before
  and after.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`, `doc/verification.rst`: the protocol models and
  the testbench.
- `doc/netlist_simulation.rst`, `doc/own_checks.rst`: the project's own
  checks of what `signoff` does not measure (scan shift, four-state
  simulation, flat timing, core skew across the hierarchy, design figures
  and the IR split).
