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

The routed slice (run 23e): eight data SRAMs along the bus edge with their
pin channels, the two mask copies at the far edge behind data SRAMs 0 and
7, flops in dark blue and logic in light blue. The 232 violations left by
detailed routing lie in the dense area of the age and dependency logic, at
x 70 to 100 um and y 70 to 90 um.

![Top after its clock tree](runs/wcb_top_place.png)

The top of run 24 after its clock tree: the eight slices, the notch at the
lower left, the hub between the slice rows and the release strip along the
upper edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol
models and both levels through placement are in place. The slice flow of
commit 65fa603 (run 23e) passes `signoff` slack at SS and FF in both modes,
and now also its clock and electrical checks: a register that the tree
builder left 92 um from its driver is moved to a leaf, repair on global
routes keeps a 15% slew margin, and the ECO moves the driver of any routed
slew violation to SLVT. DRC, power, IR drop, equivalence, crossings, the
testbench on the netlist, coverage and mutants pass too. Its misses are the
router's 232 violations (35 LVS shorts) among the age and dependency logic,
where run 22 left 77, and the utilization of 57% against 52%
(`runs/slice_run23.rst`). The top's runs use slice run 22's GDS and views. The top routes
globally in ten rip-up rounds to 1,880 to 2,574 overflow, most of it on M6
over the slices, but its clock trees, balanced on the clock stage's
estimate, read 182 to 363 ps of core skew across the hierarchy on the
routes. `scan_en` is now an asynchronous input in functional mode, bounded
to one core period, and its buffering by repair still misses that bound by
270 ps. The first detailed route of the top, on run 22's tree, ended its six
rounds at 27,082 violations, and its database was still being written, so the top has no routed database, no GDS and no whole `signoff`
run (`runs/top_first_route.rst`).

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
| Data-then-flag throughput | recorded | 676.2 writes per 1,000 cycles | testbench `+test=flagged`, commit 110e42e |
| Single strongly ordered stream | recorded | 111.9 writes per 1,000 cycles | testbench `+test=strong`, commit 110e42e |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage passed; 30 of 30 mutants, 20 of 20 in control logic | `signoff --only mutants`, commit 2b498cb |
| Gate-level simulation | every run from three random starts and all ones | passed (24 of 24) | slice run 23e, `signoff` (gatesim), commit 65fa603 |
| Slice size | about 24,000 cells and 10 macros | 24,681 placed cells with 641 input buffers, 10 macros (ENTRIES = 33); 28,475 after the tree and repair on global routes | slice run 22, commit dc00a39 |
| Slice utilization | 52% | 54% placed (flow report); 57.05% in the final database (own check, missed) | slice runs 22 and 23e |
| Slice setup at placement | within about 5% of the period (-59 ps) | 0.0 ps on global-route parasitics | slice runs 20 and 22 |
| SLVT share, slice | at most 28% of cells | 0.5% (140 of 28,366 cells) after the swap ECO (own check) | slice run 23e |
| Slice after the clock tree | no negative slack | -51.5 ps setup, -36.3 ps hold before repair (placement estimate); +20.1 ps setup at SS alone and +4.3 ps hold at FF alone after repair on global-route parasitics, no overflow | slice run 23, `runs/slice_run23.rst` |
| Slice routing | no DRC error | run 23: 232 detailed-route violations after 16 iterations, within x 70 to 100 um, y 70 to 90 um (run 22: 77); LVS 35 shorts from them (run 22: 23) | slice runs 22 and 23, `runs/slice_run23.rst` |
| Slice timing, routed | no negative slack | run 23: -46.4 ps setup at SS on extracted routes, -6.6 ps after the swap ECO (98 cells to SLVT), +3.5 ps hold, in the flow's report; `signoff` slack passed at SS and FF in both modes | slice run 23e, `runs/slice_run23.rst`, commit 65fa603 |
| Top's own size | about 18,000 cells | 35,820 placed without taps (10,911 repair buffers), 39,759 after the clock tree and its repair (see `signoff/pending`) | top run 24, `runs/top_first_route.rst` |
| Top setup at placement | within about 5% of the period (-59 ps) | -13.1 ps, hold +8.5 ps (ideal clocks) | top run 24, `runs/top_first_route.rst` |
| Top scan chains | 33 chains, 32 through the slices | stitched: 5,563 scan flops (5,417 on `core_clk` in chains 0 to 31, 146 on `fabric_clk` in chain 32), 10 synchronizer flops off scan; scan shift and four-state simulation passed on run 22's tree netlist with slice run 22's routed netlist (own checks) | top runs 22 and 24, `doc/netlist_simulation.rst` |
| Top clock tree and routing | no negative slack, no overflow | run 24: core skew across the hierarchy 94.9 ps at SS after the clock stage's repair, 182.2 ps on the routes of ten rip-up rounds with 2,574 overflow; there core-domain setup -171.4 ps, `scan_en` bound -270.5 ps, hold -90.6 ps at FF. Run 22's tree on its routes: 332 to 363 ps of skew. First detailed route (run 23b, run 22's tree): 27,082 violations after six rounds, no routed database written yet | top runs 23 and 24, `runs/top_first_route.rst` |
| Static IR drop, top grid | 2.5% per rail for the top | 1.57% VDD, 1.33% VSS (estimate: TT, 227 mW assumed) | top grid analysis, `runs/top_grid.rst` |
| Clocks 850 and 400 MHz: setup and hold at SS and FF, both modes | no negative slack | slice: passed in both modes at SS and FF; top: not run | slice run 23e, `signoff` (slack), commit 65fa603 |
| Core skew across the hierarchy | at most 100 ps | run 24: 45.1 ps at SS before repair (placement parasitics), 94.9 ps after repair (three-round global-route estimate), 182.2 ps on the routes of ten rounds, with the routed slice's model (estimate) | top run 24, `runs/top_first_route.rst` |
| IR drop at sign-off, DRC, LVS, equivalence, crossings | as locked | slice: power, IR drop, DRC, equivalence, crossings, clocks and electrical passed; LVS 35 shorts and routing 232 markers from the router's violations; top: not run | slice run 23e, `signoff`, commit 65fa603 |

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
| `make slice` | The slice flow to GDS, stage by stage, into `build/wcb_slice` (synthesis, floorplan, grid, placement, scan, clock tree, global route, repair on global routes at SS and then at FF, detailed route, threshold-voltage swaps on the routed database, extraction, stream) |
| `make top` | The top flow to GDS, stage by stage, into `build/wcb_top` (synthesis, floorplan, grid, placement, scan, clock tree, global route, detailed route, extraction, stream with the slice's GDS merged); it needs the slice's GDS and its views (`make -f flow/Makefile slice-views`) |
| `make signoff` | Both levels from a clean checkout to GDS, the whole `signoff` run of each, and the project's own checks below; it takes hours and stays out of CI |
| `make scan-shift-slice`, `make four-state-slice` (and `-top`) | The project's own netlist simulations of a level's final netlist: a shift through every scan chain, and a four-state run in which no control output is unknown after reset |
| `make own-checks-slice`, `make own-checks-top` | The project's own checks of the final databases: flat timing and core skew across the hierarchy, SLVT share, utilization, channels, cell counts and the IR split |

`build/` is a scratch folder that every result can be rebuilt into.

## Documents

- `doc/specification.rst`: function, ordering rules, pipeline, memories,
  sizes, floorplan, clocks, resets, scan, power, budgets and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests
  meet.
- `doc/integration.rst`: what the chip team receives and must provide.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`, `doc/verification.rst`: the protocol models and
  the testbench.
- `doc/netlist_simulation.rst`, `doc/own_checks.rst`: the project's own
  checks of what `signoff` does not measure (scan shift, four-state
  simulation, flat timing, core skew across the hierarchy, design figures
  and the IR split).
