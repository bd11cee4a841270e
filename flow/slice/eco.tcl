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
# The parasitics come before the constraints, so that the port budgets'
# reference register is chosen from routed clock arrivals, as sign-off does
read_db $build/route.odb
read_timing_views SS
set_cell_choices
set_layer_parasitics $signal_layers $clock_layers
read_spef $build/route.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_slice "routed, before swaps"

# =============================================================================
# Late port registers
# =============================================================================
# Registers on port paths must see the clock within 5% of the period of
# their mean arrival. In run 26 the 38 registers behind one cloned gate of
# the output queue arrived 72 ps after that mean at SS, behind an ICGx1 with
# a 101 ps output slew. The gate and the buffers between it and each late
# register go to SLVT, which keeps their outline and routes. This comes
# before the setup swaps, which then repair what the earlier capture costs.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 72 "no core_clk arrival at [get_full_name $pin]:\n$text"
  }
  return $late
}

set db [ord::get_db]
set port_registers [dict create]
# Each search is read in full before the next, which rebuilds the paths
set port_pins {}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach pin $port_pins {
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "" || $inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  dict set port_registers [$inst getName] $cell
}
set arrivals {}
dict for {name cell} $port_registers {
  lappend arrivals [list [get_pins -of_objects $cell -filter "name==CLK"] [clock_arrival [get_pins -of_objects $cell -filter "name==CLK"]]]
}
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]

# Late means past 80% of the allowed spread
set late_limit [expr {$mean + 0.8 * 0.05 * 1176}]
set clock_swaps [dict create]
set late 0
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival <= $late_limit} continue
  incr late
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net  [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {![regexp {^(BUF|ICG)\S*_ASAP7_75t_L$} $name]} break
    set faster [$db findMaster [regsub {_L$} $name _SL]]
    if {$faster ne "NULL"} {
      dict set clock_swaps $cell $faster
    }
    if {[string match ICG* $name]} break
    set net [[$cell findITerm A] getNet]
  }
}
dict for {cell master} $clock_swaps {
  $cell swapMaster $master
}
set latest 0.0
foreach entry $arrivals {
  set latest [expr {max($latest, [clock_arrival [lindex $entry 0]])}]
}
puts [format "eco: port registers' mean clock arrival %.1f ps, %d of %d after %.1f ps, %d clock cells to SLVT, latest %.1f ps after" \
  $mean $late [llength $arrivals] $late_limit [dict size $clock_swaps] $latest]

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

# Sign-off's extraction read up to 4% more slew than this one in run 26
# (10 pins at 313.3 ps against 300 ps), so drivers are judged against a
# limit 5% below the SDC's for this step.
set slew_limit [expr {0.95 * 300}]
set_max_transition $slew_limit [current_design]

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
set slew_pins [slew_violators]
puts "eco: $slew_swaps drivers of slew violations to SLVT, [llength $slew_pins] pins over $slew_limit ps after"

# Drivers that a swap did not mend are upsized in the fix stage, which can
# move cells and reroute
set drivers {}
foreach pin $slew_pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set channel [open $build/eco_slew_drivers.txt w]
puts $channel [join [lsort -unique $drivers] "\n"]
close $channel
set_max_transition 300 [current_design]

report_slice "routed, after swaps"

write_db $build/eco.odb
