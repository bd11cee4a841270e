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

The routed slice (run 30): eight data SRAMs along the bus edge with their
pin channels, the two mask copies at the far edge behind data SRAMs 0 and
7, flops in dark blue and logic in light blue.

![Top after its detailed route](runs/wcb_top_route.png)

The top of run 37 after its detailed route (1,370 violations left), cells
only: the eight slices, the notch at the lower left, the hub between the
notch and the upper slice row, the gather channel between the right-hand
rows, the lower channel and the release strip along the upper edge.

## Status

The design is **not signed off**. The slice has passed its own whole
`signoff` run at its target utilization; the top has not.

The slice (run 30, `runs/slice_run30.rst`) gave **SIGNOFF PASS** for
`wcb_slice` (28 checks, setup +32.8 ps at SS and hold +8.5 ps at FF in the
functional mode) with its outline redrawn at 52% from run 27's measured
cell area: 157.896 by 96.12 um (15,177 um2, within the 15,200 um2 goal),
utilization 51.98% (own check). Repair keeps 25 to 30 ps of setup for the
kit update, and `scripts/kit_update.py` measured its wire capacitance at
21.3 ps of setup on that database (+31.8 to +10.5 ps). The project's scan
shift, four-state simulation, SLVT share and utilization checks pass on it.

The top is not signed off and has no final database. Its global route keeps
15% of each layer back, as the slice's does. IN1 is held in one copy for
each slice column and the release buffer's read pointer in eight copies
(reviewed first, rows R35 to R43 of the design review, and covered by the
extended `steer` run); the flow buffers the feed in the column channel,
raises the outputs of every column's gather over its upper slice to a
buffer in the strip above it, keeps the release cells in their strip and
puts the inbound control pins on the hub's lower edge. The repair and fix
stages build the global router's grid on the slice's route view, as the
global route does. Top run 37 (`runs/top_run37.rst`) is the first global
route of the top without overflow; its detailed route ended its fifth round
at 1,370 violations (39,711 after the first), along the bus edges of the
upper slice row. On its extraction before the fix stage, setup read -69.5
ps on the release buffer's slot flops, hold -20.1 ps and the core skew
across the hierarchy 104.4 and 115.4 ps. The fix stage (repair on the
extracted routes, then a route of the changed nets) now runs through its
incremental global route, where on run 34's database it had stayed in maze
routing for up to 45 minutes; but its detailed route of the 12,689 changed
nets among the wires that stay read 99,595 and 69,388 violations after two
rounds and did not end, so the top has no final database yet. The top's own cell count (32,958 at
synthesis, about 49,200 after repair on the global routes) is far above the
18,000 of the requirements.

The kit update is scripted (`scripts/kit_update.py`, with a test of broken
inputs in CI). The slice's ECO (`make slice-kit-eco`, `runs/slice_eco2.rst`,
ECO 5) replaces each of the 2,219 banned `HB4xp67` by two RVT `BUFx2`,
repairs hold, routes the slice again, repairs slew, setup and hold on its
own extracted routes and routes once more. It gave **SIGNOFF PASS** for
`wcb_slice_eco` (30 checks, its figures compared with those recorded in
`runs/signoff.csv`; setup +6.9 ps and hold +7.3 ps on the updated
extraction rules), at commit 96a74cb. The own checks pass on it except
utilization (53.04% against 52 +/- 1%, since the ECO adds cells in the
frozen outline). The top's ECO is not done: the top is not routed.
`make handoff` gathers the slice's views of both states; the top's are
missing.

RTL freeze: declared at commit 78aa846 (the gather by slice column). Coverage
of lines and branches runs in CI. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Targets and measured results

Each figure names the run behind it. Runs are listed in `runs/runs.rst`.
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
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage passed; top 30 of 30 mutants (20 of 20 in control logic), 28 of 30 in a second draw (seed 2); slice 26 of 30 | `signoff --only mutants`, commit 3d19cc1 |
| Gate-level simulation | every run from three random starts and all ones | passed (24 of 24) | slice runs 23e, 23r, 26, 27 and 30, `signoff` (gatesim), commits 65fa603, 23e5ed9, 9e8d95c, 4744cc3 and de0aee4 |
| Slice size | about 24,000 cells and 10 macros | 25,437 placed cells with scan, 10 macros (ENTRIES = 33), with the AND-OR gates of five inputs or more left out of mapping; 28,705 after the tree and its repair, 28,993 in the final database | slice run 30, commit de0aee4 |
| Slice utilization | 52% | 51.98% in the final database (own check, passed; run 27: 57.50%) | slice run 30, commit de0aee4 |
| Slice outline | at most 15,200 um2 (locked goal) | 15,177 um2 (157.896 by 96.12 um) | slice run 30, `signoff` (goals), commit de0aee4 |
| Slice setup at placement | within about 5% of the period (-59 ps) | 0.0 ps on global-route parasitics | slice runs 20 and 22 |
| SLVT share, slice | at most 28% of cells | 1.5% (427 of 28,993 cells) after the swaps and the trim (own check) | slice run 30 |
| SLVT share, top | at most 28% of cells | 0.3% (100 of 39,779 cells) (own check) | top run 25 |
| Channels between slices | at most 10 um | widest 9.72 um (own check) | top run 25 |
| Slice after the clock tree | no negative slack | -5.1 ps setup on global-route parasitics after the tree's repair, +3.3 ps after the repair at SS on the global routes, no overflow | slice run 30, `runs/slice_run30.rst` |
| Slice routing | no DRC error | 0 detailed-route violations after the route stage and after the fix stage; `signoff` routing, LVS and DRC passed | slice run 30, `runs/slice_run30.rst`, commit de0aee4 |
| Slice timing, routed | no negative slack, 25 ps of setup kept for the kit update | +31.8 ps setup at SS and +8.7 ps hold at FF on the extraction (flow report); `signoff` +32.8 ps and +8.5 ps, clocks and electrical passed in both modes; with the kit update's wire capacitance +10.5 ps (21.3 ps lost, `make kit-timing-slice`) | slice run 30, `runs/slice_run30.rst`, commit de0aee4 |
| Top's own size | about 18,000 cells | 32,958 cells and 8,708 flops at synthesis with IN1 in six copies and the read pointer in eight (run 30, three copies: 29,197), 49,197 after the clock tree and its repair, 50,477 after repair on the global routes (see `signoff/pending`) | top runs 32 and 36, `runs/top_run32.rst`, commit 2711b94 |
| Top setup at placement | within about 5% of the period (-59 ps) | +22.2 ps after placement repair (ideal clocks); run 31: -56.4 ps on the release outputs | top run 37, `runs/top_run37.rst` (run 36: +22.2 ps) |
| Top scan chains | 33 chains, 32 through the slices | stitched: 5,563 scan flops (5,417 on `core_clk` in chains 0 to 31, 146 on `fabric_clk` in chain 32), 10 synchronizer flops off scan; scan shift (33 chains, 4,068 cycles) and four-state simulation passed on the final netlists of top run 25 and slice run 23r, and on slice run 27's final netlist alone (own checks) | top run 25, `runs/top_run25.rst`, `doc/netlist_simulation.rst` |
| Top clock tree and routing | no negative slack, no overflow | run 37: setup +2.4 ps after the clock stage's repair; global route with 15% of each layer kept back: no overflow, setup -124.5 ps and hold -21.7 ps after the balance, -16.8 ps (two scan-in paths of chains 0 and 1) and +2.3 ps after repair on the routes; detailed route 39,711, 15,307, 13,545, 3,174 and 1,370 violations after rounds 0 to 4, along the bus edges of the upper slice row; extracted before the fix stage: setup -69.5 ps, hold -20.1 ps. Run 36: overflow 106; run 34: detailed route 1,482 after round 4; run 31 with every track counted: 96,722 and 74,051 after rounds 0 and 1 | top runs 37, 36, 34 and 31, `runs/top_run37.rst`, `runs/top_run32.rst`, `runs/top_run31.rst` |
| Static IR drop, top grid | 2.5% per rail for the top, 3% with the slice | run 31's grid (no halo around the slices) on run 30's placement flow, own grid analysis at TT with 233 mW assumed: 2.67% VDD at IN0's clock gates before the tree, 1.84% VSS (estimate); on run 31's clock tree 2.54% VDD and 2.32% VSS at slice centres, where the analysis lumps each slice's current (estimate); run 30, own grid analysis at TT with 233 mW assumed: 2.67% VDD, 4.73% VSS against the notch's edge (estimate); run 25: own grid analysis at TT with 227 mW assumed: 2.11% VDD, 1.97% VSS (estimate); `signoff` IR alone on the workload: 5.59% VDD, 3.44% VSS in the gather channel; split with the slice 5.82% (own check, missed) | top runs 31, 30 and 25, `runs/top_run31.rst`, `runs/top_run30.rst`, `runs/top_run25.rst` |
| Clocks 850 and 400 MHz: setup and hold at SS and FF, both modes | no negative slack | slice run 30: passed in both modes at SS and FF (setup +32.8 ps, hold +8.5 ps); top run 25: setup -1.644 ns at SS (the `scan_en` bound), hold -61.9 ps at SS and -65.7 ps at TT | slice run 30, top run 25, `signoff` (slack), commits de0aee4 and 7de746b |
| Core skew across the hierarchy | at most 100 ps | run 37: 73.9 ps at SS and 84.9 ps at FF on the global routes after the balance, 104.4 ps and 115.4 ps on the extraction after the detailed route (flow report, missed); run 25 flat over all 64,718 core sinks with both levels' parasitics 115.6 ps at SS (own check, missed) | top runs 37 and 25, `runs/top_run37.rst`, `runs/top_run25.rst` |
| Slice after the kit-update ECO | no banned cell, same targets, no pin, macro or outline moved | ECO 5: no banned instance (own check; 2,219 in the frozen database), 3,021 cells added, 0 removed, 2,279 resized, 2,983 moved, 28,555 nets rerouted, pins, pin order, outline and logic unchanged; setup +6.9 ps and hold +7.3 ps on the updated extraction rules, **SIGNOFF PASS** (30 checks); SLVT 1.6%, scan shift and four-state passed, utilization 53.04% (own check, missed) | slice ECO 5, `runs/slice_eco2.rst`, `signoff` on `signoff/wcb_slice_eco.toml`, commit 96a74cb |
| IR drop at sign-off, DRC, LVS, equivalence, crossings | as locked | slice run 30: all passed, **SIGNOFF PASS** for `wcb_slice` (DRC on the 36 of 150 windows that the command samples; power and IR drop are estimates on the SRAM's typical view and 2.5 mW); top run 25: crossings, power and gate-level simulation passed, IR drop 3.44% on VSS (at most 2.5%), DRC 21 rules on M3 to M7, LVS 133 shorts, routing the router's violations; equivalence and RTL pass on its netlist with the slice scan inputs held at 0 | slice run 30, top run 25, `signoff`, commits de0aee4, 7de746b and d6ddbe4 |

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
| `make top` | The top flow to GDS, stage by stage, into `build/wcb_top` (synthesis, floorplan, grid, placement, scan, clock tree, global route with the clock balance, repair on the global routes, detailed route, the fix stage (repair on the extracted routes, a route of the changed nets, fillers), extraction, stream with the slice's GDS merged); it needs the slice's GDS and its views (`make -f flow/Makefile slice-views`) |
| `make slice-kit-eco` | The kit update's copies (`make kit-update`) and the slice's ECO on its frozen database, into `build/wcb_slice_eco` (replacement, repair, route; repair on its own extracted routes and a second route; extraction, setup trim, stream) |
| `make slice-eco-checks` | The project's own checks on the slice's ECO database: no banned instance, design figures, scan shift and four-state |
| `make handoff` | The hand-off views of each state into `build/handoff` (GDS, netlist, SPEF per corner, the slice's LEF and Liberty per corner, SDC per mode); it stops at the top, which is not routed |
| `make signoff` | Both levels from a clean checkout to GDS and the slice's ECO, the whole `signoff` run of each level, and the project's own checks below; it takes hours and stays out of CI |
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
