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

# With the slices on their own abstract the router sees half of M6 over
# them (section 7.7 of the specification). On run 34's routed database the
# incremental route of the fix's 4,723 nets was still in its maze rounds
# after 45 minutes with the default 50 rounds and after 20 with 3. The
# fix's nets are therefore routed globally without capacity limits, and
# the detailed router places them among the wires that stay.
global_route -end_incremental -infinite_cap

# =============================================================================
# Detailed route
# =============================================================================
# Fillers follow in a session of their own (fill.tcl), as after the route
# stage
route_with_retries $build/fix_drc.rpt fix
write_db $build/fix_unfilled.odb
