# =============================================================================
# fix.tcl
# Slice hold buffers and reroutes on the routed database
# =============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

set build $::env(BUILD_DIR)

# The parasitics come before the constraints, because the port budgets'
# reference register is chosen from the clock arrivals when the constraints
# are read. Read the other way round, the choice rested on arrivals without
# wires, 13 ps earlier than sign-off's, and the fix stage of run 27 saw the
# input paths from wr_data 13 ps better than sign-off did.
read_db $build/eco.odb
read_timing_views {SS FF}
set_cell_choices
set_layer_parasitics $signal_layers $clock_layers
read_spef -corner SS $build/route.spef
read_spef -corner FF $build/route.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Nets to reroute
# =============================================================================
# Every net named in a violation that the router left
set reroute [dict create]
set channel [open $build/route_drc.rpt]
set report  [read $channel]
close $channel
foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      dict set reroute $name 1
    }
  }
}
foreach supply {VDD VSS} {
  dict unset reroute $supply
}
puts "fix: [dict size $reroute] nets in the router's violations"

# =============================================================================
# Hold at FF
# =============================================================================
# Repair on global routes leaves a few endpoints a few ps short once routed
# (run 26: one SRAM write enable at -8.1 ps). Hold is repaired with SS
# loaded beside FF, so that no delay cell takes setup at SS below its
# margin. Run 27 put a 91 ps delay cell on input paths from wr_data, whose
# setup then failed at sign-off by up to 17 ps.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal
set_dont_use $hold_cells

# Drivers left over the slew limit at SS by the swaps take the next
# larger drive of their own family and flavor
set channel [open $build/eco_slew_drivers.txt]
set slew_drivers [split [string trim [read $channel]] "\n"]
close $channel
set db [ord::get_db]
set resized {}
foreach name $slew_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 73 "no slew driver $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+x)(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> stem drive suffix flavor]} continue
  for {set larger [expr {$drive + 1}]} {$larger <= 24} {incr larger} {
    set candidate [$db findMaster ${stem}${larger}${suffix}_ASAP7_75t_$flavor]
    if {$candidate ne "NULL"} {
      $inst swapMaster $candidate
      lappend resized $inst
      puts "fix: $name from $master to [$candidate getName]"
      break
    }
  }
}

# Only the new and resized cells move: every other cell stays where it is
# routed
set added  {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set reroute [$net getName] 1
    }
  }
}
puts "fix: [llength $added] hold buffers, [llength $resized] drivers upsized, [dict size $reroute] nets changed or in violations"

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 70 "no net $name to reroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# Every wire is routed again on the guides. Rerouting only the changed nets
# among the untouched wires left 710 violations that the router's later
# rounds did not touch (run 26), where the whole route had left 2.
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
destroy_wires $routed
puts "fix: wires of [llength $routed] nets removed for the route"


# =============================================================================
# SRAM edges
# =============================================================================
# The router twice left one short where a clock net came down on M5 over an
# SRAM's right edge and turned onto M4 there, across the end of one of the
# SRAM's M4 supply stripes, which stop 0.096 um inside the edge (lane 5 in
# run 26, lane 0 in run 27). M5 is blocked over the last half micron of each
# SRAM, so that no via lands on those stripe ends.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_band [ord::microns_to_dbu 0.5]
set edge_blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge_band}] [$box yMin] [$box xMax] [$box yMax]
  incr edge_blocks
}
puts "fix: M5 blocked along the right edge of $edge_blocks SRAMs"

# =============================================================================
# Detailed route
# =============================================================================
# In a new session the router's pin access can find no access point for a
# pin among wires that it did not lay, and it stops (DRT-1231). The nets of
# those pins lose their wires too, and the router starts again.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set attempts 15
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter 16 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == $attempts} {
    utl::error FLW 71 "detailed route of the fix failed: $message"
  }
  set names {}
  foreach {- pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    set net  [[$inst findITerm [file tail $pin]] getNet]
    lappend names [$net getName]
  }
  puts "fix: attempt $attempt stopped on [llength $names] pins without access, rerouting their nets"
  destroy_wires [lsort -unique $names]
}
set violations [detailed_route_num_drvs]
puts "fix: $violations violations after detailed routing, listed in $build/fix_drc.rpt"

# =============================================================================
# Filler cells
# =============================================================================
set fillers {}
foreach cell $filler_cells {
  foreach flavor {L SL R} {
    lappend fillers [regsub {_L$} $cell "_$flavor"]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/fix.odb
