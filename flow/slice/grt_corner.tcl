# =============================================================================
# grt_corner.tcl
# Slice repair on global routes, one corner a pass
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

set build  $::env(BUILD_DIR)
set corner $::env(REPAIR_CORNER)
set input  $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)

# The port budgets count from the register nearest the mean clock arrival.
# With SS and FF loaded together that register differs from the one that
# sign-off takes at each corner alone, and run 20 read +0.9 ps of hold with
# both corners where SS alone gave -36.5 ps on scan_en and FF alone -7.5 ps
# on wr_data. Each pass therefore loads the one corner that it repairs.
read_db $build/$input.odb
read_timing_views [list $corner]
set_cell_choices
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics $signal_layers $clock_layers
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

global_route -verbose
estimate_parasitics -global_routing
report_slice "global route at $corner"

# =============================================================================
# Repair
# =============================================================================
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

global_route -start_incremental
if {$corner eq "SS"} {
  # Slew margin of repair on global routes (%): run 22 repaired to the SDC's
  # 300 ps there, and 178 pins read up to 338.6 ps at SS once routed. Set
  # here rather than in settings.tcl, which every stage from the floorplan
  # hashes.
  set route_slew_margin 15
  repair_design -slew_margin $route_slew_margin
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin $route_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/$output.congestion.rpt
estimate_parasitics -global_routing

repair_antennas -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/$output.antennas.rpt

report_slice "global route, repaired at $corner"

write_db $build/$output.odb
