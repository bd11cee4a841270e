# =============================================================================
# grt.tcl
# Slice global routing, antennas and repair on routes
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

set build $::env(BUILD_DIR)

read_db $build/cts.odb
read_timing_views {SS FF}
set_cell_choices
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics $signal_layers $clock_layers
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# =============================================================================
# Global route
# =============================================================================
# Without -allow_congestion, any overflow stops the stage here.
global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slice "global route"

# =============================================================================
# Repair on routes
# =============================================================================
# Run 20 lost 36 ps of setup from global to detailed routing (-10.2 to
# -46.1 ps at SS), so repair on routes aims above zero.
global_route -start_incremental
# Slew margin of repair on global routes (%): run 22 repaired to the SDC's
# 300 ps there, and 178 pins read up to 338.6 ps at SS once routed. Set
# here rather than in settings.tcl, which every stage from the floorplan
# hashes.
set route_slew_margin 15
repair_design -slew_margin $route_slew_margin
repair_timing -setup -repair_tns 100 -skip_buffer_removal -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# =============================================================================
# Antennas
# =============================================================================
repair_antennas -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

report_clock_tree_figures
report_slice "global route, repaired"

write_db $build/grt.odb
