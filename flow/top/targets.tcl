# =============================================================================
# targets.tcl
# Floorplan and scan targets of the top
# =============================================================================

# =============================================================================
# Utilization
# =============================================================================
# Cells, taps and slices over the core's bounding box, in percent. The eight
# slices fill 54% of it and the top's own cells, taps and repair 2.5%.
set target_utilization     56.0
set utilization_tolerance   3.0
set placement_growth        1.0
set placement_tolerance     3.0

# =============================================================================
# Keep-outs
# =============================================================================
# Slices stand 10 um apart at most, so no slice keeps a full pin channel on
# its left. The check holds 4 um, the outer margin less the grid steps. The
# halo is one row, so that the channels keep their rows for the gather.
set min_macro_halo   0.54
set min_pin_channel  4.0

# =============================================================================
# Macros
# =============================================================================
# Slices 0 to 3 form the upper row, bus edge down. Slices 4 to 7 are mirrored,
# bus edge up. Their places are checked by the floorplan stage itself.
set macro_targets {
  upper {^gen_slice\\?\[([0-3])\\?\]\.u_slice$} R0 {}
  lower {^gen_slice\\?\[([4-7])\\?\]\.u_slice$} MX {}
}

# =============================================================================
# Pins
# =============================================================================
# Port pattern, edge and rule, first match wins. notch_horizontal and
# notch_vertical are the notch's inner edges, the hub's lower edge and the
# edge that faces slices 4 and 6.
set pin_targets {
  {^in_(data|be)\[(\d+)\]$}                            notch_horizontal {}
  {^in_addr\[\d+\]$}                                   notch_horizontal {}
  {^(in_|core_clk$|core_rst_n$)}                       notch_vertical   {}
  {^rel_}                                              top              {}
  {^(ahb_|fabric_clk$|fabric_rst_n$)}                  right            {}
  {^(scan_|test_mode$)}                                bottom           {}
}

# =============================================================================
# Layers
# =============================================================================
set top_signal_layer M7
set top_supply_layer M9
set supply_pin_layer M9
set supply_nets      {VDD VSS}

# =============================================================================
# Scan
# =============================================================================
# Every flop of the top is a scan flop and every clock gate takes scan_en.
# The swap and the stitching come after placement.
set flop_masters    {^(DFF|SDF)}
set scan_masters    {^SDF}
set gate_masters    {^ICG}
set scan_enable_net scan_en

# The reset synchronizers stay off scan
set scan_excluded   {u_core_reset.* u_fabric_reset.*}
