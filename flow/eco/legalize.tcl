# =============================================================================
# legalize.tcl
# Legalization of the slice's ECO stages
# =============================================================================
# The changed cells (new, or of another master than before the stage's
# repair) move, and so do the frozen cells within neighbour_reach of one, so
# that the legalizer can make room beside them. Every other frozen cell
# stays where it is, and so do two kinds of frozen cells wherever they are:
#
# - the clock network's drivers (buffers and clock gates), so that the tree's
#   leaf wires and its mean arrival stay those of the frozen slice. The port
#   budgets are set against the register nearest the mean arrival, so a tree
#   made shorter by moves takes required time from every output flop that it
#   leaves above the mean;
# - the cells on the worst path to every endpoint within the keep margin of
#   setup at the stage's start, so that no path short of margin gets longer
#   by a move: an output flop's inverter taken away from its flop, or towards
#   the port along the flop's weak output, costs tens of picoseconds.
#
# critical_cells is called on the timing of the start state; eco_legalize
# after the repair. It returns the changed cells and the frozen cells that
# moved.

proc critical_cells {margin} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set names [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set names [$inst getName] 1
    }
  }
  puts "legalize: [dict size $names] cells on the worst paths of [llength $ends] endpoints within $margin ps of setup"
  return [dict keys $names]
}

proc clock_driver_cells {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# before: {instance master} of the start state; kept: names of frozen cells
# that stay where they are
proc eco_legalize {tag before kept neighbour_reach} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach name $kept {
    dict set keep $name 1
  }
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
  set locked {}
  set freed  0
  set held   0
  set start_locations [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [[$inst getMaster] getName] ne [dict get $before $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set start_locations $name [$inst getLocation]
    set free 0
    if {![dict exists $keep $name]} {
      lassign [$inst getLocation] x y
      set column [expr {$x / $bin}]
      set row    [expr {$y / $bin}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $near "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
            set free 1
          }
        }
      }
    } else {
      incr held
    }
    if {$free} {
      incr freed
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$tag: [llength $changed] changed cells and $freed frozen cells near them free to move,\
    [llength $locked] locked ($held of them clock drivers or on critical paths)"
  set change_locations [dict create]
  foreach inst $changed {
    dict set change_locations [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  set frozen_max 0
  set frozen_far 0
  dict for {name location} $start_locations {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x0 || $y1 != $y0} {
      lappend moved $inst
      set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      set frozen_max [expr {max($frozen_max, $distance)}]
      if {$distance > $neighbour_reach} {
        incr frozen_far
      }
    }
  }
  set moved_max 0
  foreach inst $changed {
    lassign [dict get $change_locations [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set moved_max [expr {max($moved_max, $distance)}]
    if {$distance > 2 * $neighbour_reach} {
      puts [format "$tag: %s (%s) legalized %.3f um from where repair put it" \
        [$inst getName] [[$inst getMaster] getName] $distance]
    }
  }
  puts [format "$tag: %d frozen cells moved, at most %.3f um (%d by more than %.1f um); changed cells moved at most %.3f um" \
    [llength $moved] $frozen_max $frozen_far $neighbour_reach $moved_max]
  return [concat $changed $moved]
}
