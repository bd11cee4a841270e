# =============================================================================
# slice_eco.tcl
# Kit update ECO on the frozen slice database
# =============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/eco/kit.tcl

set build $::env(BUILD_DIR)
set start $::env(ECO_START)

# The parasitics come before the constraints, because the port budgets'
# reference register is chosen from the clock arrivals when the constraints
# are read, as in the slice's own repair stages
read_db $start
read_timing_views {SS FF}
set_cell_choices
set_dont_use $kit_banned_cells
set_layer_parasitics $signal_layers $clock_layers
read_spef -corner SS $build/start.spef
read_spef -corner FF $build/start.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_slice "frozen, updated rules"

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Start state
# =============================================================================
remove_fillers
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}


# =============================================================================
# Banned hold buffers
# =============================================================================
# Each HB4xp67 becomes three BUFx2 of its own flavor. At FF, with 10 ps of
# input slew, HB4xp67 takes 32 to 41 ps into 0.72 to 1.44 fF, and BUFx2
# about 12 ps into its own input load, so the chain keeps the hold delay.
# No legal cell of x1 or more has that delay alone. The first buffer takes
# the old cell's place and name, the other two go beside it.
set chain_length 3
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $kit_banned_cells $master] < 0} continue
  if {![regexp {^HB4xp67_ASAP7_75t_(L|SL)$} $master -> flavor]} {
    utl::error FLW 83 "no replacement for [$inst getName] ($master)"
  }
  lappend heads [list $inst BUFx2_ASAP7_75t_$flavor]
}

foreach entry $heads {
  lassign $entry inst buffer
  set name [$inst getName]
  replace_cell [get_cells $name] $buffer
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set stage 1} {$stage < $chain_length} {incr stage} {
    set output [get_nets -of_objects [get_pins $name/Y]]
    insert_buffer -buffer_cell $buffer -net $output -location $location \
      -buffer_name ${name}_kit -net_name ${name}_kit
  }
}
puts "eco: [llength $heads] banned hold buffers replaced by chains of $chain_length"

set left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_banned_cells [[$inst getMaster] getName]] >= 0} {
    incr left
  }
}
if {$left} {
  utl::error FLW 84 "$left banned instances left after the replacement"
}

report_slice "banned cells replaced, before repair"

# =============================================================================
# Repair
# =============================================================================
# Slew and capacitance at SS first, then setup at SS, then hold at FF with
# SS loaded beside it, so that no hold buffer takes setup below its margin
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal

set left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_banned_cells [[$inst getMaster] getName]] >= 0} {
    incr left
  }
}
if {$left} {
  utl::error FLW 85 "repair added $left banned instances"
}

# =============================================================================
# Legalization
# =============================================================================
# Frozen cells are locked, so only new and resized cells move. A chain's
# first buffer is narrower than the HB4xp67 that it replaces and stays in
# its place.
set head_names [dict create]
foreach entry $heads {
  dict set head_names [[lindex $entry 0] getName] 1
}
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_masters $name]} {
    lappend changed $inst
    continue
  }
  if {$master ne [dict get $start_masters $name]} {
    lappend changed $inst
    if {![dict exists $head_names $name]} continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] 1
    }
  }
}
puts "eco: [llength $changed] cells added or changed, [dict size $reroute] nets changed"

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 86 "no net $name to reroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every wire is removed and the slice is routed again, globally and then in
# detail, as the slice's own fix stage does. The global router leaves a net
# with wires as it is. An incremental global route of the changed nets was
# still in maze routing after 27 minutes on one thread, and a detailed route
# of the changed nets alone among the old wires stopped twice on a pin
# without access point (DRT-1231), each time 10 minutes into its first pass.
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
destroy_wires $routed
puts "eco: wires of [llength $routed] nets removed for the route"

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -allow_congestion -verbose

# =============================================================================
# Detailed route
# =============================================================================
# A pin among wires from an earlier session can have no access point
# (DRT-1231). Its net loses its wires too, and the router starts again.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set attempts 10
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 16 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == $attempts} {
    utl::error FLW 87 "detailed route of the ECO failed: $message"
  }
  set names {}
  foreach {- pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    set net  [[$inst findITerm [file tail $pin]] getNet]
    lappend names [$net getName]
  }
  puts "eco: attempt $attempt stopped on [llength $names] pins without access, rerouting their nets"
  destroy_wires [lsort -unique $names]
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing, listed in $build/eco_drc.rpt"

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

write_db $build/eco.odb
