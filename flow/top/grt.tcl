# =============================================================================
# grt.tcl
# Top global routing, repair on routes and antennas
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/cts.odb
source flow/top/views.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Global route
# =============================================================================
# The router takes three to eight minutes a rip-up round here, on one
# thread. Twenty rounds left 475 overflow on the placement of run 21 and
# 1,099 on the tree of run 22, and the detailed router is left to clear
# what remains.
global_route -congestion_iterations $grt_iterations -allow_congestion \
    -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree_figures
report_top "global route"

# =============================================================================
# Repair on routes
# =============================================================================
if {$repair_on_routes} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold
    detailed_placement -max_displacement $legalize_reach
    global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
}

# =============================================================================
# Antennas
# =============================================================================
repair_antennas -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

report_clock_tree_figures
report_top "global route, repaired"

write_db $build/grt.odb
