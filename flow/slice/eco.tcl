# =============================================================================
# eco.tcl
# Slice threshold-voltage swaps on the routed database
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

set build $::env(BUILD_DIR)

# Only setup at SS is repaired here, with SS alone loaded as sign-off does.
# LVT and SLVT cells share their outline and pins, so a swap needs no new
# placement or routing. Detailed routing on this database rerouted every net
# (over 500,000 violations in its first pass), so nothing here adds a cell.
read_db $build/route.odb
read_timing_views SS
set_cell_choices
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics $signal_layers $clock_layers

read_spef $build/route.spef
report_slice "routed, before swaps"

# =============================================================================
# Swaps
# =============================================================================
# Each round takes the worst path to every failing endpoint and moves its LVT
# combinational cells to SLVT. Flops, clock gates and clock buffers stay LVT,
# and so do the delay cells and buffers of hold repair, and every cell whose
# pins are within the hold margin, which a faster cell would break.
set db    [ord::get_db]
set block [ord::get_db_block]

proc slvt_master {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB|TAP|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  if {[string match hold* [$inst getName]]} {
    return ""
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set swapped 0
foreach round {1 2 3 4 5 6} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  # Candidates are collected before any swap, so that timing is updated once
  # a round. The paths are read in full first, since a hold query rebuilds
  # the path search and leaves the path ends dangling.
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
  set kept {}
  foreach pin [lsort -unique $pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [slvt_master $inst]
    if {$master eq "" || [get_property $pin slack_min] < $eco_hold_margin} {
      lappend kept $inst
    } else {
      dict set swaps $inst $master
    }
  }
  foreach inst $kept {
    dict unset swaps $inst
  }
  dict for {inst master} $swaps {
    $inst swapMaster $master
  }
  set round_swaps [dict size $swaps]
  incr swapped $round_swaps
  puts [format "eco round %d: %d failing endpoints, %d cells to SLVT, setup %.1f ps" \
    $round [llength $ends] $round_swaps [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells to SLVT"

# =============================================================================
# Slew
# =============================================================================
# Repair on global routes keeps a slew margin, but a driver can still end
# over the SDC's limit on its routed net (run 23: one INVx1 with 15 loads at
# 306 ps). Its LVT drivers go to SLVT under the same hold guard.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_swaps 0
foreach pin [slew_violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [slvt_master $inst]
    if {$master ne "" && [get_property $driver slack_min] >= $eco_hold_margin} {
      $inst swapMaster $master
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps drivers of slew violations to SLVT, [llength [slew_violators]] pins over the limit after"

report_slice "routed, after swaps"

write_db $build/eco.odb
