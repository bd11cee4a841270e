# =============================================================================
# trim.tcl
# Slice setup trim by threshold-voltage swaps on the final database
# =============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

set build $::env(BUILD_DIR)

# The final database keeps the router's patches only in a session without
# extraction, so the extracted parasitics are read back from the final
# stage. LVT and SLVT cells share their outline and pins, so a swap changes
# no wire and leaves the parasitics valid.
read_db $build/final.odb
read_timing_views {SS FF}
set_cell_choices
read_spef -corner SS $build/final_SS.spef
read_spef -corner FF $build/final_FF.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# =============================================================================
# Swaps
# =============================================================================
# In run 27 the fix stage's new routes left S0 input paths from wr_data up
# to 7 ps short at SS, behind delay cells that hold repair had put there.
# A cell on the worst path to an endpoint within the trim margin goes to
# SLVT, the delay cells included, when the hold slack at its pins covers
# what the swap can take from it at FF.
set db [ord::get_db]
set trim_hold_slack   30

proc trim_master {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set swapped 0
foreach round {1 2 3 4 5 6} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $trim_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set pins {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend pins $pin
      }
    }
  }
  set swaps [dict create]
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set master [trim_master $inst]
    if {$master eq ""} continue
    set hold_ok 1
    foreach inst_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $inst_pin slack_min] < $trim_hold_slack} {
        set hold_ok 0
      }
    }
    if {$hold_ok} {
      dict set swaps $inst $master
    }
  }
  dict for {inst master} $swaps {
    $inst swapMaster $master
  }
  incr swapped [dict size $swaps]
  puts [format "trim round %d: %d failing endpoints, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] [dict size $swaps] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {[dict size $swaps] == 0} {
    break
  }
}
puts "trim: $swapped cells to SLVT"

report_slice "routed, extracted, trimmed"

write_db      $build/final.odb
write_verilog $build/final.v
write_def     $build/final.def
