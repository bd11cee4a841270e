# =============================================================================
# fix.tcl
# Top repair on the extracted routes, then reroute
# =============================================================================

set build $::env(TOP_BUILD)

# The parasitics come before the constraints, so that the port budgets'
# reference register is chosen from the clock arrivals with wires, as in
# the slice's fix stage
read_db $build/route.odb
source flow/top/views.tcl
source flow/top/reports.tcl
source flow/top/route_view.tcl
source flow/eco/route.tcl
foreach corner $top_corners {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

report_clock_tree_figures
report_top "routed, extracted, before the fix"

set block [ord::get_db_block]

# =============================================================================
# Nets to reroute
# =============================================================================
# Every net named in a violation that the router left
set reroute [dict create]
set channel [open $build/route_drc.rpt]
set report  [read $channel]
close $channel
# The sources are split on spaces, not read as a Tcl list, which would drop
# the backslashes of escaped bus indices in the net names
foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
            dict set reroute $name 1
        }
    }
}
foreach supply {VDD VSS} {
    dict unset reroute $supply
}
puts "fix: [dict size $reroute] nets in the router's violations"

# =============================================================================
# Repair
# =============================================================================
# repair_design sees no wire of a net with SPEF (EST-0027) and works on the
# pins' own loads, so slew is repaired with a margin
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The incremental router builds its grid when the session opens, and counts
# every routed net's wires as used tracks. On the slice abstract it has half
# of M6 over each slice, where the detailed router laid its wires on guides
# of the route view with M6 whole; on run 34's routed database the
# incremental route was still in its maze rounds after 45 minutes (50
# rounds), 20 minutes (3 rounds) and 15 minutes (without capacity limits
# given at its end alone). The grid is built on the route view instead, and
# with every track counted, since the wires that it counts are laid and
# only the fix's nets are routed on it. The slices go back to their own
# abstract after the incremental route, since a swap inside it marks every
# slice net for rerouting.
swap_to_route_view
set_global_routing_layer_adjustment [join $signal_layers -] 0.0
global_route -start_incremental
repair_design -slew_margin 10
# Buffer removal would join the two sides of a feed crossing again
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning
repair_hold -setup_margin 5 -skip_buffer_removal

# Only the new and resized cells move: every other cell stays where it is
# routed
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [[$inst getMaster] getName] ne [dict get $before $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] 1
        }
    }
}
puts "fix: [llength $changed] cells added or resized, [dict size $reroute] nets changed or in violations"
destroy_wires [dict keys $reroute]

global_route -end_incremental -allow_congestion -congestion_report_file $build/fix_congestion.rpt
swap_slices $::route_master_name wcb_slice

# =============================================================================
# Detailed route
# =============================================================================
# Every wire is routed again on the guides, as in the slice's fix stage. In
# run 37 the route of the 12,689 changed nets among the wires that stayed
# stopped twice on a pin without access point (DRT-1231) and then read
# 99,595 and 69,388 violations after two rounds, where the route stage's
# whole route had read 39,711 and 15,307. The router stops after as many
# rounds as in the route stage. Fillers follow in a session of their own
# (fill.tcl), as after the route stage.
set routed [routed_nets]
destroy_wires $routed
puts "fix: wires of [llength $routed] nets removed for the route"
route_with_retries $build/fix_drc.rpt fix $route_iterations
write_db $build/fix_unfilled.odb
