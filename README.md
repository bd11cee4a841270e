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

The top of run 25 after its global route: the eight slices, the notch at
the lower left, the hub between the slice rows and the release strip along
the upper edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol
models and both levels through placement are in place. The slice flow of
commit 65fa603, built again from a clean checkout as run 23r with the same
figures as run 23e, passes 26 of `signoff`'s checks, slack at SS and FF in
both modes, clocks, electrical, DRC, power, IR drop, equivalence,
crossings, the testbench on the netlist, coverage and mutants among them.
Its misses are the router's 232 violations (35 LVS shorts) among the age
and dependency logic and the utilization of 57% against 52%
(`runs/slice_run23.rst`, `runs/slice_run24.rst`).

The top's run 25 took two causes out of its routing and clocking
(`runs/top_run25.rst`). The grid's via stacks onto the slice straps had
taken 30% of the horizontal M6 tracks over every slice, and with two rows
of cuts a stack the global route's overflow fell from 2,574 to 1,383 (M6
from 2,121 to 645). The taps and slice drivers are now balanced again on
the global routes, which took the core skew across the hierarchy from
120.9 to 65.7 ps at SS (78.8 ps at FF), within the 100 ps target on those
routes. Run 25 bounded `scan_en` in functional mode by 7 ns, the scan
period less the shift port budget, but `signoff` limits a maximum delay to
one core period, so the bound is back at 1,176 ps and the enable still
needs a distribution of its own. On the routes the top misses setup by
135 ps and hold by 37 ps, since repair on the routes stayed off. Its detailed
route ended its five rounds at 33,634 violations, mostly shorts and
end-of-line rules on M2 to M4 in the gather channel and at the notch's
inner corner, so the top's routed
database is far from clean. On its extraction the core skew across the
hierarchy is 69.6 ps at SS and 98.3 ps at FF in the flow's report (115.6
and 109.8 ps in the flat check over every slice register and SRAM), core
setup -291.9 ps, hold -59.0 ps and the `scan_en` bound -1.6 ns. Its GDS is streamed with the
slices merged. The first whole `signoff` run of the top (73 minutes on ten
jobs) passed 17 checks (placement, grid, crossings, power, gate-level
simulation, constraints, coverage and mutants among them) and failed
routing, DRC (21 rules on M3 to M7), LVS (133 shorts), slack, slew, clock
slew and IR drop, mostly from the router's violations in the gather
channel, and the macro view, equivalence and RTL checks on the
hand run's slice abstract and the stitched slice scan inputs
(`runs/top_run25.rst`, `signoff/pending`).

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
| Gate-level simulation | every run from three random starts and all ones | passed (24 of 24) | slice runs 23e and 23r, `signoff` (gatesim), commits 65fa603 and 23e5ed9 |
| Slice size | about 24,000 cells and 10 macros | 24,681 placed cells with 641 input buffers, 10 macros (ENTRIES = 33); 28,475 after the tree and repair on global routes | slice run 22, commit dc00a39 |
| Slice utilization | 52% | 54% placed (flow report); 57.05% in the final database (own check, missed) | slice runs 22 and 23e |
| Slice setup at placement | within about 5% of the period (-59 ps) | 0.0 ps on global-route parasitics | slice runs 20 and 22 |
| SLVT share, slice | at most 28% of cells | 0.5% (140 of 28,366 cells) after the swap ECO (own check) | slice run 23e |
| SLVT share, top | at most 28% of cells | 0.3% (100 of 39,779 cells) (own check) | top run 25 |
| Channels between slices | at most 10 um | widest 9.72 um (own check) | top run 25 |
| Slice after the clock tree | no negative slack | -51.5 ps setup, -36.3 ps hold before repair (placement estimate); +20.1 ps setup at SS alone and +4.3 ps hold at FF alone after repair on global-route parasitics, no overflow | slice run 23, `runs/slice_run23.rst` |
| Slice routing | no DRC error | run 23: 232 detailed-route violations after 16 iterations, within x 70 to 100 um, y 70 to 90 um (run 22: 77); LVS 35 shorts from them (run 22: 23); run 23r the same | slice runs 22, 23 and 23r, `runs/slice_run23.rst`, `runs/slice_run24.rst` |
| Slice timing, routed | no negative slack | run 23: -46.4 ps setup at SS on extracted routes, -6.6 ps after the swap ECO (98 cells to SLVT), +3.5 ps hold, in the flow's report; `signoff` slack passed at SS and FF in both modes | slice run 23e, `runs/slice_run23.rst`, commit 65fa603 |
| Top's own size | about 18,000 cells | 36,122 placed without taps (11,214 repair buffers), 39,684 after the clock tree and its repair, 39,779 after the balance on the routes (see `signoff/pending`) | top run 25, `runs/top_run25.rst` |
| Top setup at placement | within about 5% of the period (-59 ps) | +28.2 ps, hold +8.5 ps (ideal clocks) | top run 25, `runs/top_run25.rst` |
| Top scan chains | 33 chains, 32 through the slices | stitched: 5,563 scan flops (5,417 on `core_clk` in chains 0 to 31, 146 on `fabric_clk` in chain 32), 10 synchronizer flops off scan; scan shift (33 chains, 4,068 cycles) and four-state simulation passed on the final netlists of top run 25 and slice run 23r (own checks) | top run 25, `runs/top_run25.rst`, `doc/netlist_simulation.rst` |
| Top clock tree and routing | no negative slack, no overflow | run 25: setup -16.2 ps and hold -22.9 ps after the clock stage's repair (three-round estimate); on the global routes of ten rip-up rounds 1,383 overflow (M6 645), setup -135.0 ps and hold -37.1 ps at FF after the balance, with no repair on the routes; detailed route: 65,087, 46,906, 46,847, 36,128 and 33,634 violations after rounds 0 to 4; extracted: core setup -291.9 ps, `scan_en` bound -1,644 ps, hold -59.0 ps at FF | top run 25, `runs/top_run25.rst` |
| Static IR drop, top grid | 2.5% per rail for the top, 3% with the slice | own grid analysis at TT with 227 mW assumed: 2.11% VDD, 1.97% VSS (estimate); `signoff` IR alone on the workload: 5.59% VDD, 3.44% VSS in the gather channel; split with the slice 5.82% (own check, missed) | top run 25, `runs/top_run25.rst` |
| Clocks 850 and 400 MHz: setup and hold at SS and FF, both modes | no negative slack | slice: passed in both modes at SS and FF; top run 25: setup -1.644 ns at SS (the `scan_en` bound), hold -61.9 ps at SS and -65.7 ps at TT | slice runs 23e and 23r, top run 25, `signoff` (slack), commits 65fa603, 23e5ed9 and 7de746b |
| Core skew across the hierarchy | at most 100 ps | run 25: 118.0 ps after the clock stage's repair (three-round estimate), 120.9 ps on the global routes, 65.7 ps at SS and 78.8 ps at FF after the balance on those routes; 69.6 ps at SS and 98.3 ps at FF on the extracted detailed routes (flow report), with the slice's model from its global routes (estimate); flat over all 64,718 core sinks with both levels' parasitics 115.6 ps at SS (own check, missed) | top run 25, `runs/top_run25.rst` |
| IR drop at sign-off, DRC, LVS, equivalence, crossings | as locked | slice: power, IR drop, DRC, equivalence, crossings, clocks and electrical passed; LVS 35 shorts and routing 232 markers from the router's violations; top run 25: crossings, power and gate-level simulation passed, IR drop 3.44% on VSS (at most 2.5%), DRC 21 rules on M3 to M7, LVS 133 shorts, routing the router's violations, equivalence and RTL failed on the stitched slice scan inputs | slice runs 23e and 23r, top run 25, `signoff`, commits 65fa603, 23e5ed9 and 7de746b |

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
