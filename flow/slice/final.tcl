# =============================================================================
# final.tcl
# Slice extraction, final timing and hand-off files
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

set build $::env(BUILD_DIR)

read_db $build/fix.odb
read_timing_views {SS FF}

# =============================================================================
# Hand-off files
# =============================================================================
# Extraction drops the router's patches from the database, so the database
# and the DEF are written first. Run 20's database lost them and sign-off's
# routing check found 6,400 corner-spacing markers.
write_db      $build/final.odb
write_verilog $build/final.v
write_def     $build/final.def

# =============================================================================
# Extraction
# =============================================================================
# The kit has one set of extraction rules, which serves every corner, so the
# three corner files of the hand-off hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final_SS.spef
file copy -force $build/final_SS.spef $build/final_TT.spef
file copy -force $build/final_SS.spef $build/final_FF.spef

# Read once, the file would serve the slow corner alone and leave fast-corner
# hold a few ps off
read_spef -corner SS $build/final_SS.spef
read_spef -corner FF $build/final_FF.spef

# The constraints follow the parasitics, so that the port budgets'
# reference register is chosen from the extracted clock arrivals, as
# sign-off chooses it
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $build/final.sdc

# =============================================================================
# Reports
# =============================================================================
check_supplies VDD VSS
report_clock_tree_figures
report_slice "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

