# =============================================================================
# design_figures.tcl
# Cell counts, SLVT share, utilization and slice channels
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting FIGURES_LEVEL slice]
if {$level ni {slice top}} {
  puts "FAIL setup: FIGURES_LEVEL is $level, not slice or top"
  exit 2
}
set database [setting FIGURES_DB build/wcb_$level/final.odb]
if {![file readable $database]} {
  puts "FAIL setup: no database $database"
  exit 2
}

# =============================================================================
# Limits
# =============================================================================
set slvt_limit_pct        [setting SLVT_LIMIT_PCT 28.0]
set utilization_target    [setting UTILIZATION_TARGET_PCT 52.0]
set channel_limit_um      [setting CHANNEL_LIMIT_UM 10.0]
set slice_estimate        24000
set top_estimate          18000

# The band is 1.5% of the slice core, about 200 um2 or a thousand cells of
# the slice's mean size, which covers the clock tree and the repair between
# placement and the final database. The outline cannot trim the figure any
# finer, because its height moves in steps of 4.32 um (4.8% of the core).
set utilization_band      [setting UTILIZATION_BAND_PCT 1.0]

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: $database holds no block"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed text} {
  if {$passed} {
    puts [format "PASS  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr ::failures
  }
}

# =============================================================================
# Instances by kind
# =============================================================================
# Taps, fill, decaps and end caps carry no logic and are left out of every
# figure. ASAP7 gives fill and decap cells the class CORE SPACER.
set cells          0
set slvt           0
set unplaced       {}
set cell_area      0.0
set macro_area     0.0
set macros         {}
set physical_only  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [string match ENDCAP* [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical_only
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL* $name]} {
    incr slvt
  }
}

puts "design figures of $level from $database"
puts ""

if {[llength $unplaced]} {
  verdict placed 0 "[llength $unplaced] instances unplaced, first [lindex $unplaced 0]"
}
if {!$cells} {
  verdict cells 0 "no standard cell in the database"
  exit 1
}

# =============================================================================
# Cell counts
# =============================================================================
set estimate [expr {$level eq "slice" ? $slice_estimate : $top_estimate}]
puts [format "figure  %-24s %8d" "standard cells" $cells]
puts [format "figure  %-24s %8d" "estimate" $estimate]
puts [format "figure  %-24s %8.1f%%" "against estimate" [expr {100.0 * $cells / $estimate}]]
puts [format "figure  %-24s %8d" "macros" [llength $macros]]
puts [format "figure  %-24s %8d" "taps, fill, decaps" $physical_only]
puts ""

# =============================================================================
# SLVT share
# =============================================================================
set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%.1f%% (%d of %d cells), limit %.1f%%" $slvt_pct $slvt $cells $slvt_limit_pct]

# =============================================================================
# Slice utilization
# =============================================================================
# Standard cells and macros over the core, as the slice's size is derived
if {$level eq "slice"} {
  set core      [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($used_pct - $utilization_target) <= $utilization_band}] \
    [format "%.2f%% of %.0f um2 (cells %.0f, macros %.0f um2), target %.1f +/- %.1f%%" \
       $used_pct [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
       [expr {$macro_area / $dbu / $dbu}] $utilization_target $utilization_band]
}

# =============================================================================
# Channels between slices
# =============================================================================
# Each slice is paired with its nearest neighbour to the right among the
# slices that share part of its height, and with its nearest neighbour above
# among those that share part of its width.
if {$level eq "top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "wcb_slice"} {
      set box [$inst getBBox]
      lappend slices [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $slices] != 8} {
    verdict channels 0 "found [llength $slices] wcb_slice instances, not 8"
  } else {
    set widest 0
    set worst  ""
    set overlaps {}
    puts [format "      %-22s %-22s %-10s %8s" "slice" "neighbour" "side" "gap (um)"]
    foreach this $slices {
      lassign $this name x0 y0 x1 y1
      set right ""
      set above ""
      foreach other $slices {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$other_name eq $name} {
          continue
        }
        if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x0} {
          set gap [expr {$ox0 - $x1}]
          if {$right eq "" || $gap < [lindex $right 1]} {
            set right [list $other_name $gap]
          }
        }
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y0} {
          set gap [expr {$oy0 - $y1}]
          if {$above eq "" || $gap < [lindex $above 1]} {
            set above [list $other_name $gap]
          }
        }
      }
      foreach {side pair} [list right $right above $above] {
        if {$pair eq ""} {
          continue
        }
        lassign $pair other_name gap
        puts [format "      %-22s %-22s %-10s %8.3f" $name $other_name $side [expr {double($gap) / $dbu}]]
        if {$gap < 0} {
          lappend overlaps "$name and $other_name"
        }
        if {$gap > $widest} {
          set widest $gap
          set worst  "$name to $other_name"
        }
      }
    }
    if {[llength $overlaps]} {
      verdict channels 0 "slices overlap: [join $overlaps {, }]"
    } else {
      verdict channels [expr {$widest <= round($channel_limit_um * $dbu)}] \
        [format "widest %.3f um (%s), limit %.1f um" [expr {double($widest) / $dbu}] $worst $channel_limit_um]
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================
puts ""
if {$failures} {
  puts "design_figures $level: $failures checks failed"
  exit 1
}
puts "design_figures $level: all checks passed"
