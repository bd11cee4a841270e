# =============================================================================
# route.tcl
# Top detailed routing and filler cells
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/repair.odb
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

# The clock stage names each trunk, tap and pad buffer after the net it
# drives. Extraction then writes that net's inner nodes as pins of the
# buffer, which the timer cannot find (STA-1652 on run 34's extraction), so
# such instances are renamed here, ahead of every extraction.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "route: $renamed instances renamed apart from their nets"

# Fillers come with the fix stage's route. Placed here, after the router
# in the same session, they stopped the stage with an unknown command "db"
# at the next line (run 34), which a new session did not repeat.
write_db $build/route.odb
