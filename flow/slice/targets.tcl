# =============================================================================
# targets.tcl
# Floorplan and scan targets of the slice
# =============================================================================

# =============================================================================
# Utilization
# =============================================================================
# Cells, taps and macros over the core, in percent, in the final database.
# Before the clock tree the check expects the final figure less what the
# tree, repair and hold buffers add, which the outline was sized from.
set target_utilization     52.0
set utilization_tolerance   1.0
set placement_growth        5.6
set placement_tolerance     2.0

# =============================================================================
# Keep-outs
# =============================================================================
set min_macro_halo   1.0
set min_pin_channel 10.0

# =============================================================================
# Macros
# =============================================================================
# Group, name pattern with the lane index as first capture, orientation and
# place. A row stands along the named edge in lane order, no farther from it
# than the distance given. A group behind another lies wholly beyond it.
set macro_targets {
  data {^gen_data\\?\[(\d+)\\?\]\.u_data_ram\.u_macro$} R0 {row bottom 3.0}
  mask {^u_mask_([ab])_ram\.u_macro$}                   R0 {behind data}
}

# =============================================================================
# Pins
# =============================================================================
# Port pattern, edge and rule, first match wins. A lane rule puts bit b on
# the pin side of macro b / width of the group. The middle rule puts the pin
# centre on the track nearest half the edge length.
set pin_targets {
  {^(wr_data|out_data)\[(\d+)\]$} bottom {lane data 64}
  {^(wr_be|out_mask)\[(\d+)\]$}   bottom {lane data 8}
  {^core_clk$}                    left   {middle}
  {.}                             bottom {}
}

# =============================================================================
# Layers
# =============================================================================
set top_signal_layer M5
set top_supply_layer M5
set supply_pin_layer M5
set supply_nets      {VDD VSS}

# =============================================================================
# Scan
# =============================================================================
# Every flop is a scan flop with SE on the scan enable, as is every clock
# gate. Chains are stitched after placement and not checked yet.
set flop_masters    {^(DFF|SDF)}
set scan_masters    {^SDF}
set gate_masters    {^ICG}
set scan_enable_net scan_en
