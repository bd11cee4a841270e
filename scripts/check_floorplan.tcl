# =============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# =============================================================================

foreach name {CHECK_DB CHECK_SETTINGS CHECK_TARGETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL setup: $name is not set to a readable file"
    exit 2
  }
}
source $::env(CHECK_SETTINGS)
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name errors detail} {
  if {[llength $errors]} {
    incr ::failures
    puts "FAIL $name: [llength $errors] problems"
    foreach error [lrange $errors 0 19] {
      puts "     $error"
    }
  } else {
    puts "PASS $name: $detail"
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc on_track {layer axis value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {$value in $coordinates}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# =============================================================================
# Instances by kind
# =============================================================================
set macros {}
set cells  {}
set area   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set rect   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set area   [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    dict set macros [$inst getName] [list $inst $rect]
  } else {
    lappend cells $inst $rect
  }
}
if {![dict size $macros]} {
  puts "FAIL setup: no macro in $::env(CHECK_DB)"
  exit 2
}

# =============================================================================
# Utilization
# =============================================================================
# Before the clock tree, the tree, repair and hold buffers are still to come
set core_area [expr {[$core dx] * double([$core dy])}]
set percent   [expr {100.0 * $area / $core_area}]
set expected  $target_utilization
set tolerance $utilization_tolerance
set built 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set built 1
    break
  }
}
if {!$built} {
  set expected  [expr {$target_utilization - $placement_growth}]
  set tolerance $placement_tolerance
}
set errors {}
if {abs($percent - $expected) > $tolerance} {
  lappend errors [format "%.1f%% against %.1f +/- %.1f%%" $percent $expected $tolerance]
}
verdict utilization $errors [format "%.1f%% of %.0f um2" $percent [expr {$core_area / $dbu / $dbu}]]

# =============================================================================
# Macro groups, orientation and place
# =============================================================================
set errors {}
set group_of {}
foreach {group pattern orient place} $macro_targets {
  dict set groups $group {}
  dict for {name entry} $macros {
    if {[regexp $pattern $name -> index]} {
      dict set group_of $name $group
      dict lappend groups $group [list $index $name {*}$entry]
    }
  }
  if {![llength [dict get $groups $group]]} {
    lappend errors "group $group matches no macro"
  }
}
dict for {name entry} $macros {
  if {![dict exists $group_of $name]} {
    lappend errors "$name belongs to no group"
  }
}

foreach {group pattern orient place} $macro_targets {
  set members [lsort -dictionary -index 0 [dict get $groups $group]]
  foreach member $members {
    lassign $member index name inst rect
    if {[$inst getOrient] ne $orient} {
      lappend errors "$name is [$inst getOrient], not $orient"
    }
  }
  switch [lindex $place 0] {
    row {
      lassign $place rule edge distance
      set previous ""
      foreach member $members {
        lassign $member index name inst rect
        if {$edge eq "bottom" && [um [expr {[lindex $rect 1] - [$die yMin]}]] > $distance} {
          lappend errors "$name stands [um [expr {[lindex $rect 1] - [$die yMin]}]] um from the $edge edge"
        }
        if {$previous ne "" && ([lindex $rect 1] != [lindex $previous 1] || [lindex $rect 0] <= [lindex $previous 0])} {
          lappend errors "$name is out of the row or out of lane order"
        }
        set previous $rect
      }
    }
    behind {
      set front [lindex $place 1]
      set front_top 0
      foreach member [dict get $groups $front] {
        set front_top [expr {max($front_top, [lindex $member 3 3])}]
      }
      foreach member $members {
        lassign $member index name inst rect
        if {[lindex $rect 1] < $front_top} {
          lappend errors "$name is not behind the $front row"
        }
      }
    }
  }
}
verdict macro_places $errors "[dict size $macros] macros in their groups, rows and orientations"

# =============================================================================
# Macro grid and pin tracks
# =============================================================================
set errors {}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row  [lindex [$block getRows] 0]
set site [$row getSite]
lassign [$row getOrigin] row_x row_y
set core_x [$core xMin]
set core_y [$core yMin]
dict for {name entry} $macros {
  lassign $entry inst rect
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend errors "$name is off the manufacturing grid"
  }
  if {($x - $core_x) % [$site getWidth] || ($y - $core_y) % [$site getHeight]} {
    lappend errors "$name is off the site and row grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set shape [$iterm getBBox]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set ok [on_track $layer y [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    } else {
      set ok [on_track $layer x [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    }
    if {!$ok} {
      lappend errors "$name/[[$iterm getMTerm] getName] is off the $layer tracks"
    }
  }
}
verdict macro_grid $errors "origins on the manufacturing, site and row grids, signal pins on tracks"

# =============================================================================
# Keep-outs
# =============================================================================
# Rows must keep clear of every halo. Cells are held to it too once they are
# legalized, which global placement alone does not do.
set errors {}
set halo [expr {round($min_macro_halo * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set legal 1
foreach {cell cell_rect} $cells {
  if {([lindex $cell_rect 0] - $core_x) % [$site getWidth] || ([lindex $cell_rect 1] - $core_y) % [$site getHeight]} {
    set legal 0
    break
  }
}
dict for {name entry} $macros {
  lassign $entry inst rect
  lassign $rect x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach {row row_rect} $row_boxes {
    if {[overlaps $keep_out $row_rect]} {
      lappend errors "row $row reaches within $min_macro_halo um of $name"
    }
  }
  if {$legal} {
    foreach {cell cell_rect} $cells {
      if {[overlaps $keep_out $cell_rect]} {
        lappend errors "[$cell getName] lies within $min_macro_halo um of $name"
      }
    }
  }
  set channel [list [expr {$x0 - round($min_pin_channel * $dbu)}] $y0 $x0 $y1]
  if {[lindex $channel 0] < [$core xMin]} {
    lappend errors "the pin channel of $name leaves the core"
  }
  dict for {other other_entry} $macros {
    if {$other ne $name && [overlaps $channel [lindex $other_entry 1]]} {
      lappend errors "$other stands in the pin channel of $name"
    }
  }
}
if {$macro_halo < $min_macro_halo} {
  lappend errors "settings give a macro halo of $macro_halo um"
}
if {$channel_width < $min_pin_channel} {
  lappend errors "settings give a pin channel of $channel_width um"
}
set held [expr {$legal ? "rows and cells" : "rows (cells not legalized yet)"}]
verdict keep_outs $errors "$min_macro_halo um halos clear of $held, $min_pin_channel um pin channels free of macros"

# =============================================================================
# Pins
# =============================================================================
set errors {}
set supply_shapes {}
foreach net $supply_nets {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The notch's inner corner is the one outline vertex off the bounding box
set notch_corner {}
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
  set x [[$outline get $index] getX]
  set y [[$outline get $index] getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_corner [list $x $y]
  }
}

proc pin_side {box} {
  set die $::die
  if {[llength $::notch_corner]} {
    lassign $::notch_corner corner_x corner_y
    if {[$box yMin] == $corner_y && [$box xMax] <= $corner_x} {
      return notch_horizontal
    }
    if {[$box xMin] == $corner_x && [$box yMax] <= $corner_y} {
      return notch_vertical
    }
  }
  if {[$box yMin] == [$die yMin]} {
    return bottom
  }
  if {[$box yMax] == [$die yMax]} {
    return top
  }
  if {[$box xMin] == [$die xMin]} {
    return left
  }
  if {[$box xMax] == [$die xMax]} {
    return right
  }
  return inside
}

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach {pattern edge rule} $pin_targets {
    if {[regexp $pattern $name -> bus bit]} {
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend errors "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set side  [pin_side $box]
    if {$side ne $edge} {
      lappend errors "$name is on the $side edge, not $edge"
    }
    if {[layer_number $layer] > [layer_number $top_signal_layer]} {
      lappend errors "$name is on $layer, above $top_signal_layer"
    }
    if {$side in {bottom top notch_horizontal}} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set axis x
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set axis y
    }
    if {![on_track $layer $axis $centre]} {
      lappend errors "$name is off the $layer tracks"
    }
    # A supply shape counts where it stands in the pin's track within the
    # pin channel's depth of the pin
    set reach [expr {round($min_pin_channel * $dbu)}]
    foreach {supply_layer supply_rect} $supply_shapes {
      if {$supply_layer ne $layer} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      lassign $supply_rect sx0 sy0 sx1 sy1
      if {$axis eq "x"} {
        set across [expr {$x0 < $sx1 && $sx0 < $x1}]
        set gap    [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
      } else {
        set across [expr {$y0 < $sy1 && $sy0 < $y1}]
        set gap    [expr {max($sx0 - $x1, $x0 - $sx1, 0)}]
      }
      if {$across && $gap < $reach} {
        lappend errors "$name is in a $layer supply strap column"
        break
      }
    }
    switch [lindex $rule 0] {
      lane {
        lassign $rule kind group width
        set lane [expr {$bit / $width}]
        set member [lsearch -inline -index 0 [dict get $groups $group] $lane]
        if {$member eq ""} {
          lappend errors "$name has no macro $lane in group $group"
          continue
        }
        set macro_left [lindex $member 3 0]
        if {$centre < $macro_left - round($min_pin_channel * $dbu) || $centre > $macro_left} {
          lappend errors "$name is not beside the pin channel of [lindex $member 1]"
        }
      }
      middle {
        set half [expr {([$die yMin] + [$die yMax]) / 2.0}]
        set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        if {abs($centre - $half) > $pitch / 2.0} {
          lappend errors "$name is [um [expr {$centre - $half}]] um from the middle of the $edge edge"
        }
      }
    }
  }
}
verdict pins $errors "$pins signal pins on their edges, on tracks, clear of straps, lanes beside their channels"

# =============================================================================
# Layers
# =============================================================================
set errors {}
set top_level [layer_number $top_signal_layer]
foreach {layer rect} $supply_shapes {
  if {[layer_number $layer] > [layer_number $top_supply_layer]} {
    lappend errors "supply shape on $layer"
  }
}
foreach net $supply_nets {
  set found 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    lappend errors "$net has no pin on $supply_pin_layer"
  }
}
foreach layer [concat $signal_layers $clock_layers] {
  if {[layer_number $layer] > $top_level} {
    lappend errors "settings route on $layer"
  }
}
verdict layers $errors "signal shapes and routing settings at or below $top_signal_layer, supply shapes at or below $top_supply_layer, supply pins on $supply_pin_layer"

# =============================================================================
# Scan
# =============================================================================
# Whether a net is the port's own net or reaches it back through buffers
proc driven_from {net port} {
  global driven
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[info exists driven($name)]} {
    return $driven($name)
  }
  set driven($name) 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set driven($name) 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set driven($name) [driven_from [[[$iterm getInst] findITerm A] getNet] $port]
    }
  }
  return $driven($name)
}

# Flops that the specification keeps off scan, by name pattern. A pattern
# that matches no flop is an error, so a renamed synchronizer cannot slip by.
if {![info exists scan_excluded]} {
  set scan_excluded {}
}
set errors {}
set flops 0
set gates 0
set excluded 0
array set excluded_hits {}
foreach {cell rect} $cells {
  set master [[$cell getMaster] getName]
  set is_flop [regexp $flop_masters $master]
  set is_gate [regexp $gate_masters $master]
  if {!$is_flop && !$is_gate} {
    continue
  }
  set kept_off 0
  foreach pattern $scan_excluded {
    if {$is_flop && [string match $pattern [$cell getName]]} {
      set kept_off 1
      set excluded_hits($pattern) 1
    }
  }
  if {$kept_off} {
    incr excluded
    continue
  }
  if {$is_flop && ![regexp $scan_masters $master]} {
    lappend errors "[$cell getName] is a $master, not a scan flop"
    continue
  }
  if {![driven_from [[$cell findITerm SE] getNet] $scan_enable_net]} {
    lappend errors "[$cell getName]/SE is not driven from $scan_enable_net"
  }
  incr [expr {$is_flop ? "flops" : "gates"}]
}
if {!$flops} {
  lappend errors "no scan flop found"
}
foreach pattern $scan_excluded {
  if {![info exists excluded_hits($pattern)]} {
    lappend errors "no flop matches the scan exclusion $pattern"
  }
}
verdict scan $errors "$flops scan flops and $gates clock gates on $scan_enable_net, $excluded flops kept off scan; chains not checked before stitching"

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
