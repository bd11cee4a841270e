# =============================================================================
# route.tcl
# Top detailed routing and filler cells
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/grt.odb
source flow/top/views.tcl

# =============================================================================
# Detailed route
# =============================================================================
# The router stops after route_iterations rounds, as in the slice flow, and
# what is left goes to sign-off's DRC with the database
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing, listed in $build/route_drc.rpt"

check_antennas -report_file $build/route_antennas.rpt

write_db $build/route_unfilled.odb

# =============================================================================
# Filler cells
# =============================================================================
# Every implant in the rows needs fillers of its own flavor (DPL-0050): the
# rows hold LVT cells, SLVT cells from repair and the RVT clock gates
set fillers {}
foreach cell $filler_cells {
    foreach flavor {L SL R} {
        lappend fillers [regsub {_L$} $cell "_$flavor"]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route.odb
