# =============================================================================
# final.tcl
# ECO extraction, final timing and hand-off files
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/eco/kit.tcl

set build $::env(BUILD_DIR)

read_db $build/fix.odb
read_timing_views {SS FF}

# =============================================================================
# Hand-off files
# =============================================================================
# Extraction drops the router's patches, so these come first
write_db      $build/final.odb
write_verilog $build/final.v
write_def     $build/final.def

# =============================================================================
# Extraction
# =============================================================================
# One set of updated rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final_SS.spef
file copy -force $build/final_SS.spef $build/final_TT.spef
file copy -force $build/final_SS.spef $build/final_FF.spef

read_spef -corner SS $build/final_SS.spef
read_spef -corner FF $build/final_FF.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $build/final.sdc

# =============================================================================
# Reports
# =============================================================================
check_supplies VDD VSS
report_clock_tree_figures
report_slice "ECO, routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
