# =============================================================================
# slice_eco.tcl
# Kit update ECO on the frozen slice database
# =============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/eco/kit.tcl
source flow/eco/route.tcl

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
# No legal cell of x1 or more has the delay of HB4xp67 alone: at FF, with
# 10 ps of input slew, HB4xp67_L takes 32 to 41 ps into 0.72 to 1.44 fF,
# BUFx2_R 14 to 17 ps and BUFx2_L about 12 ps. Three BUFx2 of the old
# flavor would take eight sites more than the HB4xp67 each, too many to place
# beside it. Each LVT HB4xp67 becomes two BUFx2_R, three sites more than the
# old cell, and the nine SLVT ones, which the setup trim had swapped for
# speed, two BUFx2_L. The requirements bound
# only the SLVT share, so RVT serves as the hold delay cell of the ECO, and
# only this buffer of RVT is freed for repair. The first buffer takes the
# old cell's name and place (two sites narrower), the second goes beside it.
set chain_length 2
set replacement [dict create L BUFx2_ASAP7_75t_R SL BUFx2_ASAP7_75t_L]
unset_dont_use BUFx2_ASAP7_75t_R
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $kit_banned_cells $master] < 0} continue
  if {![regexp {^HB4xp67_ASAP7_75t_(L|SL)$} $master -> flavor]} {
    utl::error FLW 83 "no replacement for [$inst getName] ($master)"
  }
  lappend heads [list $inst [dict get $replacement $flavor]]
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
      -buffer_name ${name}_kit -net_name ${name}_kit_net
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
# SS loaded beside it, so that no hold buffer takes setup below its margin.
# Slew is repaired with the margin of the slice's repair on global routes,
# since the new routes of long nets such as the clock gates' SE net come
# out longer than their estimates.
repair_design -slew_margin 15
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
# Every standard cell may move, so that the new cells go beside the ones that
# they serve and their neighbours make room, as little as the legalizer
# needs. Macros, pins and the outline stay fixed. The frozen cells that moved
# are counted.
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}
detailed_placement
# The legalizer packs the new cells in by pushing their neighbours outward,
# up to 14 um along the packed pin channels between the data SRAMs, where an
# output inverter can be taken from its flop. Detailed placement improvement
# then takes the wire length back down, moving and swapping cells within the
# legal rows. It is not timing-driven: it also shortens the clock nets, which
# moves the mean clock arrival that the port budgets are set against.
improve_placement
set changed [dict create]
set moved 0
set moved_max 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    dict set changed $name $inst
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    dict set changed $name $inst
  }
  lassign [dict get $start_locations $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} {
    incr moved
    set moved_max [expr {max($moved_max, $distance)}]
    dict set changed $name $inst
  }
}
set changed [dict values $changed]
puts [format "eco: %d frozen cells moved by legalization, at most %.3f um" $moved [ord::dbu_to_microns $moved_max]]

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

# Every wire is removed and the slice is routed again, globally and then in
# detail, as the slice's own fix stage does. The global router leaves a net
# with wires as it is. An incremental global route of the changed nets was
# still in maze routing after 27 minutes on one thread, and a detailed route
# of the changed nets alone among the old wires stopped twice on a pin
# without access point (DRT-1231), each time 10 minutes into its first pass.
set routed [routed_nets]
destroy_wires $routed
puts "eco: wires of [llength $routed] nets removed for the route"

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -allow_congestion -verbose

# =============================================================================
# Detailed route and fillers
# =============================================================================
route_with_retries $build/eco_drc.rpt eco
place_fillers

write_db $build/eco.odb
