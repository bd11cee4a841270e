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
source flow/top/route_view.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

# The router builds its grid in a new session at the first call that needs
# it, here the estimate from the guides, and keeps it for the incremental
# route. Built on the slice abstract it has half of M6 over each slice and
# every track counted, where the guides were laid on the route view with
# 15% kept back: in run 36 the repair's nets were routed on that grid, and
# the detailed route on its guides began at 66,760 violations, against
# 34,812 in run 34 without the stage. The grid is therefore built as in the
# global route stage, and the slices go back to their own abstract only
# after the incremental route, since a swap inside it marks every slice net
# for rerouting.
swap_to_route_view
set_global_routing_layer_adjustment [join $signal_layers -] $grt_adjustment
estimate_parasitics -placement
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
# Buffer removal would join the two sides of a feed crossing again
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -allow_congestion -congestion_report_file $build/repair_congestion.rpt
swap_to_slice_view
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
