# =============================================================================
# settings.tcl
# Top flow settings by stage
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================
# Margins to the outline, channels between slices and the strip above the
# upper slice row that holds the release buffer, all in um
set margin        5.0
set channel_width 10.0
set release_strip 15.0

# Rows stand this far inside the outline, and cells this far from a slice.
# A halo of one row leaves the gather channel 8.6 um of rows, where 2 um
# left 5.8 um, and the gather's cells there stood at 47 to 72% of the row
# area in run 25 (router violations on M2 to M4).
set core_inset    0.54
set macro_halo    0.54

# Rows narrower than this are dropped: the 2.8 um strip between the notch
# and slices 4 and 6, and the margin left of slice 0. Wires from the hub
# down that strip overflowed in run 25, and cells there only add to it.
set min_row_width 5.0
set tap_distance  25

# Pins on M4 (vertical edges) and M5 (horizontal edges), 0.24 um deep
set pin_depth     0.24
set bus_pin_step  0.48
set scan_pin_step 2.4

# Inputs with no input delay, bounded by set_max_delay in the functional
# constraints: the raw resets, and scan_en, which is 0 in functional operation
set asynchronous_inputs {core_rst_n fabric_rst_n scan_en}

# =============================================================================
# Power grid
# =============================================================================
# M9 and M8 straps per net, 10 um apart, VSS 5 um from VDD
set mesh_width    1.6
set mesh_pitch    10.0

# M5 straps in the top's own cell areas. In the gather channel an M8 strap
# of each rail runs along one row edge, so a channel row 5 um from it is fed
# along 5 um of M5. Straps of 0.12 um dropped up to 37 mV there under the
# workload in run 25. Straps 2.7 um apart, with four times the via stacks
# onto M8, made the global placer's congestion estimate diverge, so the
# straps are widened to the width table's 0.312 um instead.
set strap_width   0.312
set strap_pitch   10.8
set strap_offset  2.0

# Rows of cuts in each via stack onto the slices' M5 straps
set slice_via_rows 2

# Bump footprints of each rail
set bump_pitch    50.0
set bump_size     16.0

# =============================================================================
# Placement
# =============================================================================
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# Buffer of each inbound broadcast bit, in the channel between slices 1
# and 2 from this far above its lower end to this far below its upper end
# (um), in this many columns, and the distance inside the hub's edges at
# which a broadcast driver from the right half is put (um)
set crossing_buffer         BUFx6f_ASAP7_75t_L
set crossing_buffer_span    {4.0 4.0}
set crossing_buffer_columns 4
set crossing_driver_inset  3.0

# Buffers that repair puts on nets across the notch or a slice, where there
# are no rows, are legalized up to this far (um, x and y)
set legalize_reach {170 90}

# =============================================================================
# Scan
# =============================================================================
# Core chains, each through one slice chain, and the fabric chain after them
set core_chains 32
set scan_band   1.08

# Flops kept off the chains, and first synchronizer stages, which no chain
# may end on
set reset_synchronizers {u_core_reset.* u_fabric_reset.*}
set synchronizer_first  {*.sync_first*}

# =============================================================================
# Clock tree and repair
# =============================================================================
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size     12
set cts_cluster_diameter 20

# Largest group of flops behind one clock gate, as in the slice
set max_gate_flops       48

# Driver beside each slice clock pin, which carries the slice's whole clock
# net until the slice has a tree of its own
set slice_clock_pin      core_clk
set slice_clock_driver   BUFx16f_ASAP7_75t_L

# Setup margin for the kit update, as in placement, and hold margin at FF
set setup_margin         25
set hold_margin          10

# The kit's delay cells, which the platform's pattern for weak cells bars,
# are freed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Rip-up rounds of the global routes that only estimate parasitics, and of
# the global route that the detailed router follows
set estimate_iterations  3
set grt_iterations       10

# Share of each routing layer that the global routes keep back for the
# detailed router, as in the slice's flow. Every session that routes the
# top globally, incremental ones included, builds its grid with it.
set grt_adjustment       0.15


# Last detailed-routing round, counted from 0. The top's first routed pass
# took 30 to 64 minutes a round on 8 threads (run 23b), so it stops after
# five rounds to leave time for its sign-off run.
set route_iterations     4

# =============================================================================
# Antennas and filler
# =============================================================================
set antenna_margin 10
set filler_cells   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
