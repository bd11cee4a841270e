# =============================================================================
# grt.tcl
# Top global routing, repair on routes and antennas
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/cts.odb
source flow/top/views.tcl
source flow/top/reports.tcl
source flow/top/balance.tcl
source flow/top/route_view.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Global route
# =============================================================================
# The router takes three to eight minutes a rip-up round here, on one
# thread. Twenty rounds left 475 overflow on the placement of run 21 and
# 1,099 on the tree of run 22, and the detailed router is left to clear
# what remains. The incremental sessions below keep the grid that this
# route builds on the route view, with M6 whole over the slices.
# Each routing layer keeps 15% of its tracks back, as in the slice's flow.
# With every track counted the route of top run 31 reported 214 overflow and
# its detailed route stood at 96,722 and 74,051 violations after two rounds;
# on the same tree with 15% kept back the global route reported 9,967 and
# the detailed route on its guides 56,040 and 32,609 (runs/top_run31.rst).
swap_to_route_view
set_global_routing_layer_adjustment [join $signal_layers -] $grt_adjustment
global_route -congestion_iterations $grt_iterations -allow_congestion \
    -congestion_report_file $build/grt_congestion.rpt -verbose
swap_to_slice_view
estimate_parasitics -global_routing
report_clock_tree_figures
report_top "global route"

# =============================================================================
# Balance on the routes
# =============================================================================
# The clock stage pads the taps and slice drivers against each other on the
# placement estimate. The routes add detours to some clock nets, and the
# core skew across the hierarchy of run 24 rose from 94.9 ps there to
# 182.2 ps on them, so the early groups are padded again on the routes.
set pad_delay [pad_buffer_delay 26.0]
set balance_passes 2
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set arrivals [tap_arrivals]
    set target 0.0
    foreach entry $arrivals {
        set target [expr {max($target, [lindex $entry 1])}]
    }
    set counts {}
    foreach entry $arrivals {
        lassign $entry pin arrival
        set count [expr {int(round(($target - $arrival) / $pad_delay))}]
        if {$count > 0} {
            lappend counts $pin $count
        }
    }
    puts [format "route balance pass %d: %d groups, latest %.1f ps, %d of them a pad buffer (%.1f ps) or more early" \
        $pass [llength $arrivals] $target [expr {[llength $counts] / 2}] $pad_delay]
    if {![llength $counts]} {
        break
    }

    global_route -start_incremental
    foreach {pin count} $counts {
        insert_pad $pin $count $pad_master route_clock_pad
    }
    detailed_placement -max_displacement $legalize_reach
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_clock_tree_figures
}

# =============================================================================
# Antennas
# =============================================================================
repair_antennas -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

report_clock_tree_figures
report_top "global route, balanced"

write_db $build/grt.odb
