# =============================================================================
# extract.tcl
# Top parasitics of the routed database
# =============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

set build $::env(TOP_BUILD)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
