# =============================================================================
# settings.tcl
# Slice flow settings by stage
# =============================================================================

# =============================================================================
# Synthesis
# =============================================================================
# AND-OR gates with five or more inputs are left out of mapping. Where they
# packed densely among the age and dependency logic, the router stalled at
# 232 violations in run 23, and these four masters touched 136 of them. The
# router cannot reach their inner pins past the neighbouring cells.
set pin_access_dont_use    {AO221x1_ASAP7* AO221x2_ASAP7* AO222x2_ASAP7* AO32x1_ASAP7* AO32x2_ASAP7* OA222x2_ASAP7*}
lappend dont_use_cells     {*}$pin_access_dont_use

# =============================================================================
# Floorplan
# =============================================================================
# The die height is 0.024 um above a multiple of 0.096 um, so the clock pin
# at half height lies on an M4 track in both R0 and MX when the top places
# the slice on the 0.048 um grid. The core of 156.168 by 93.96 um (174 rows)
# holds run 27's 5,288.5 um2 of cells and 2,340.8 um2 of macros at 52.0%.
set die_width              157.896
set die_height             96.120
set core_margin_x          0.864
set core_margin_y          1.080

# Data macros, one per byte lane, left to right along the bus edge
set data_row_y             2.160
set first_macro_x          10.908
set lane_pitch             19.494
set channel_width          10.000

# Mask macros against the top edge, copy A above data macro 0 and copy B
# above data macro 7. The macros block M1 to M4, and the slice has no
# horizontal layer above them. Behind data macros 2 and 5, each made a column
# with the data macro below it, and every horizontal wire across it had to
# pass the 32 um gap between them: after the clock tree, global routing
# overflowed in those two columns (497, 407 of them forced over a macro). At
# the two ends few routes cross them. Stacked over data macro 7, the three
# macros left the grid's straps in that column without a row to join.
set mask_row_y             66.960
set mask_lanes             {0 7}

set macro_halo             1.080

set sram_clock_gate_cell   ICGx4_ASAP7_75t_L
set tap_distance           25

# Bus edge pins: wr_ lanes on M5, out_ lanes on M3, the rest on M5 above the
# data macros
set lane_pin_margin        0.500
set m5_pin_step            2
set m3_pin_step            3
set pin_length             0.192

# =============================================================================
# Power grid
# =============================================================================
set rail_width             0.018
set rail_pitch             0.540
set strap_layer            M5
set strap_width            0.120
set strap_spacing          0.072
set strap_pitch            2.976
set strap_offset           1.452

# =============================================================================
# Placement
# =============================================================================
set place_density          0.60
set timing_driven_overflow 40

# =============================================================================
# Scan
# =============================================================================
set scan_chains            4
set row_height             0.540

# =============================================================================
# Clock tree and repair
# =============================================================================
set cts_root_buffer        BUFx12_ASAP7_75t_L
set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size       12
set cts_cluster_diameter   20
set hold_margin            10
set route_setup_margin     30

# Repair on the extracted routes. The setup margins keep 25 ps at SS for the
# kit update's added wire capacitance.
set eco_setup_margin       25
set trim_setup_margin      30
set eco_hold_margin        10

# Largest group of flops behind one clock gate. With 48 the free flops came
# to 367 to 389 ps at SS and the gated ones to 338 to 416 ps, where the
# uncloned 600-flop groups reached 594 ps.
set max_gate_flops         48

# =============================================================================
# Antennas and filler
# =============================================================================
set antenna_margin         10
set filler_cells           {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# =============================================================================
# Routing
# =============================================================================
set signal_layers          {M2 M5}
set clock_layers           {M4 M5}
# Global routing derates every layer by 0.15. With the stock 0.25 the slice
# with its clock tree still overflowed after 100 rip-up rounds, and with 0.15
# it routed without overflow (M2 39%, M3 41%, M4 34%, M5 17% used).
set routing_adjustment     0.15
