# =============================================================================
# repair.tcl
# Top repair on the global routes
# =============================================================================

set build $::env(TOP_BUILD)

# In its own session: after the balance's incremental routes in the global
# route stage, the estimate that followed this repair stopped with EST-0104
# (runs 26 and 35). Read anew from the database it ran through (run 34).
read_db $build/grt.odb
source flow/top/views.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
# Buffer removal would join the two sides of a feed crossing again
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -allow_congestion -congestion_report_file $build/repair_congestion.rpt
estimate_parasitics -global_routing

# =============================================================================
# Antennas
# =============================================================================
repair_antennas -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/repair_antennas.rpt

report_clock_tree_figures
report_top "global route, repaired"

write_db $build/repair.odb
