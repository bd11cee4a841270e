# =============================================================================
# fill.tcl
# Top filler cells on the fixed route
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/fix_unfilled.odb
source flow/top/views.tcl
source flow/eco/route.tcl
place_fillers

write_db $build/fix.odb
