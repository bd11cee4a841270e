# =============================================================================
# final.tcl
# Top extraction, final timing and hand-off files
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/fix.odb
source flow/top/views.tcl
source flow/top/checks.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Hand-off files
# =============================================================================
# Extraction drops the router's patches from the database, so the database
# and the DEF are written first, as in the slice flow, whose run 20 lost them.
# The clock stage names each trunk, tap and pad buffer after the net it
# drives, which Verilog forbids within one module (315 pairs in run 22)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "final: $renamed instances renamed apart from their nets"

write_db      $build/final.odb
write_verilog $build/final.v
write_def     $build/final.def
write_sdc     $build/final.sdc

# =============================================================================
# Extraction
# =============================================================================
# The kit has one set of extraction rules, which serves every corner, so the
# three corner files hold the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner {SS TT FF} {
    write_spef $build/final_$corner.spef
}

# Read once, the file would serve the slow corner alone
foreach corner $top_corners {
    read_spef -corner $corner $build/final_$corner.spef
}

# =============================================================================
# Checks and reports
# =============================================================================
check_macros
check_notch
check_bump_supplies VDD VSS
check_top_constraints $asynchronous_inputs

report_clock_tree_figures
report_top "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

