# =============================================================================
# slice_fix.tcl
# Repair on the extracted routes of the slice's kit-update ECO
# =============================================================================
# The ECO routes the whole slice again, so its nets are not the frozen ones,
# and a clock gate's SE pin or a hold path can end past its limit on the new
# routes. This stage repairs slew, setup and hold on the ECO's extracted
# parasitics with the updated rules, moves only the new and resized cells and
# their neighbours, and routes the whole slice again on the guides, as the
# slice's own fix stage does.

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/eco/kit.tcl
source flow/eco/route.tcl

set build $::env(BUILD_DIR)

read_db $build/eco.odb
read_timing_views {SS FF}
set_cell_choices
set_dont_use $kit_banned_cells
unset_dont_use BUFx2_ASAP7_75t_R
set_layer_parasitics $signal_layers $clock_layers
read_spef -corner SS $build/eco.spef
read_spef -corner FF $build/eco.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_slice "ECO routed, extracted, before the fix"

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Repair
# =============================================================================
global_route -start_incremental

# Load pins over the slew limit on the extracted routes. The resizer's
# repair_design sees no wire here (EST-0027: with SPEF read it falls back
# to wire load models), and it leaves a long net such as the SE net of the
# clock gates along the slice's lower edge over the limit. Each such net
# gets a buffer in front of its late loads and the loads within slew_reach
# of them, placed at their centre.
set slew_buffer BUFx4_ASAP7_75t_L
set slew_reach  20.0
proc late_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set late_nets [dict create]
foreach pin [late_slew_pins] {
  set iterm [$block findITerm $pin]
  # Bus indices of register names are escaped in the database
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 90 "slew violator $pin is not an instance pin"
  }
  if {[$iterm isOutputSignal]} continue
  dict lappend late_nets [[$iterm getNet] getName] $iterm
}
dict for {name late} $late_nets {
  set net [$block findNet $name]
  set group {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    foreach pin $late {
      lassign [$pin getAvgXY] - late_x late_y
      if {abs($x - $late_x) + abs($y - $late_y) <= [ord::microns_to_dbu $slew_reach]} {
        lappend group $iterm
        break
      }
    }
  }
  set x 0
  set y 0
  set pins {}
  foreach iterm $group {
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend pins [get_pins [$iterm getName]]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
    [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
  insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location $location \
    -buffer_name slew_$name -net_name slew_${name}_net
  puts "fix: $name buffered in front of [llength $group] of its loads ([llength $late] over the slew limit)"
}
if {[llength [late_slew_pins]] == 0 && [dict size $late_nets]} {
  puts "fix: no slew violator left before legalization"
}

repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 5 -skip_buffer_removal

set left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_banned_cells [[$inst getMaster] getName]] >= 0} {
    incr left
  }
}
if {$left} {
  utl::error FLW 89 "repair added $left banned instances"
}

# The new and resized cells move, and so do the cells within neighbour_reach
# of one, so that the legalizer can make room beside them; every other cell
# stays where it is routed. With only the changed cells free, a resized
# output flop finds no room among locked neighbours and goes far enough to
# lengthen its clock leaf past the slew limit.
set neighbour_reach 5.0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [dict get $before $name]} {
    lappend changed $inst
  }
}
set bin [ord::microns_to_dbu $neighbour_reach]
set near [dict create]
foreach inst $changed {
  lassign [$inst getLocation] x y
  dict set near "[expr {$x / $bin}],[expr {$y / $bin}]" 1
}
set locked  {}
set freed   0
set start_locations [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [dict get $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  dict set start_locations $name [$inst getLocation]
  lassign [$inst getLocation] x y
  set column [expr {$x / $bin}]
  set row    [expr {$y / $bin}]
  set free 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $near "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
        set free 1
      }
    }
  }
  if {$free} {
    incr freed
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "fix: [llength $changed] changed cells and $freed cells near them free to move, [llength $locked] locked"
set change_locations [dict create]
foreach inst $changed {
  dict set change_locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Displacements of this legalization
set moved {}
dict for {name location} $start_locations {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x1 != $x0 || $y1 != $y0} {
    lappend moved $inst
  }
}
set moved_max 0
foreach inst $changed {
  lassign [dict get $change_locations [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set moved_max [expr {max($moved_max, $distance)}]
  if {$distance > $neighbour_reach} {
    puts [format "fix: %s (%s) legalized %.3f um from where repair put it" \
      [$inst getName] [[$inst getMaster] getName] $distance]
  }
}
puts [format "fix: %d cells near them moved; changed cells moved at most %.3f um" [llength $moved] $moved_max]
set changed [concat $changed $moved]
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] 1
    }
  }
}
puts "fix: [llength $changed] cells added or resized, [dict size $reroute] nets changed"
destroy_wires [dict keys $reroute]
global_route -end_incremental

# =============================================================================
# Detailed route and fillers
# =============================================================================
# Every wire is routed again on the guides, as in the slice's own fix stage:
# rerouting only the changed nets among untouched wires left violations
# that the router's later rounds did not reach (slice run 26).
destroy_wires [routed_nets]
route_with_retries $build/fix_drc.rpt fix
place_fillers

write_db $build/fix.odb
