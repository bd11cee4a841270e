# =============================================================================
# cts.tcl
# Slice clock tree and timing repair on the built tree
# =============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/slice/clock_gates.tcl

set build $::env(BUILD_DIR)

read_db $build/scan.odb
read_timing_views {SS FF}
set_cell_choices
read_constraints $::env(SDC_FILE)
set_layer_parasitics $signal_layers $clock_layers
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# =============================================================================
# Clock tree
# =============================================================================
# The platform estimates clock wires at the M1 to M3 resistance. The tree is
# routed on M4 and M5, so it is built with M5's figures.
set_wire_rc -clock -layer M5

clone_clock_gates $max_gate_flops
detailed_placement

# Every SRAM clock pin has a clock gate of its own. The tree builder takes
# these gates with the flops' gates as sinks of one tree and delays the
# shallow gated branches, which put the SRAM pins at 377 to 410 ps at SS
# among flops at 368 to 441 ps in a trial on the placed slice. Hanging the
# SRAM gates on leaves of the register tree instead put the pins at 598 ps,
# because the gate then adds its own delay after a full-depth branch.
# Dummy loads are left out, because the builder finds no master for its
# INVx4 dummy with two corners loaded (CTS-0118). The wide spacing of the
# root nets is left out too: global routing dropped it on the first
# congested nets after 50 rounds, and without it routed in 16.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load \
  -apply_ndr none
repair_clock_nets
detailed_placement

# The builder can leave a register on an inner net of the tree, far from the
# buffer that drives it: in run 22, u_merge.s1_ram_write[0] sat 92 um from
# its driver, on a net with six leaf buffers, and its clock slew was 77 ps at
# TT against 60 ps. Each register clock pin more than stray_clock_distance
# from its driver on such a net is moved to the net of the nearest leaf
# buffer that the same net drives, one buffer deeper.
proc hang_stray_clock_sinks {max_distance} {
  set block [ord::get_db_block]
  set limit [expr {round($max_distance * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[string match clkbuf_leaf_* [$inst getName]] && $pin eq "A"} {
        lappend leaves $inst
      } elseif {$pin eq "CLK" && [[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {![llength $leaves]} continue
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      puts [format "stray clock sink %s on %s moved to %s (%.1f um away)" \
        [[$iterm getInst] getName] [$net getName] [$target getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  puts "clock tree: $moved stray register clock pins moved to leaf nets"
}
# A register clock pin farther than this from its driver on an inner net of
# the tree is moved (um). Set here rather than in settings.tcl, which every
# stage from the floorplan hashes.
set stray_clock_distance 40
hang_stray_clock_sinks $stray_clock_distance

# In run 26 one leaf net, driven from the pin channel of the lane 5 SRAM,
# also clocked a lane 6 output register on the far side of that SRAM. Its
# route went under the SRAM and up over its edge on M5, and the via down to
# the register landed on the SRAM's M4 supply pin, a short that 16 router
# rounds did not clear. A register pin whose straight line to its leaf
# buffer crosses an SRAM is therefore moved to the nearest leaf of the same
# gate on its own side, when there is one within stray_clock_distance.
proc crosses_macro {macros x0 y0 x1 y1} {
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    if {min($x0, $x1) < $mx0 && max($x0, $x1) > $mx1 && min($y0, $y1) < $my1 && max($y0, $y1) > $my0} {
      return 1
    }
  }
  return 0
}

proc hang_sinks_across_macros {max_distance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {round($max_distance * $units)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_\d+_\d+__leaf_(.*)$} [$net getName] -> root]} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    dict lappend leaves $root $net
  }

  set moved 0
  set kept 0
  dict for {root nets} $leaves {
    foreach net $nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        if {![crosses_macro $macros $dx $dy $x $y]} continue
        set best ""
        set best_distance $limit
        foreach other $nets {
          if {$other eq $net} continue
          lassign [[[$other getFirstOutput] getInst] getLocation] lx ly
          if {[crosses_macro $macros $lx $ly $x $y]} continue
          set distance [expr {abs($x - $lx) + abs($y - $ly)}]
          if {$distance <= $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          incr kept
          continue
        }
        puts [format "clock sink %s moved from %s to %s (%.1f um away)" \
          [$inst getName] [$net getName] [$best getName] [expr {$best_distance / double($units)}]]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "clock tree: $moved register clock pins moved off leaves across an SRAM, $kept with no leaf on their side"
}
hang_sinks_across_macros $stray_clock_distance

# =============================================================================
# Constraints on the built tree
# =============================================================================
# Port budgets count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc estimate_from_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

estimate_parasitics -placement
report_clock_tree_figures
report_slice "clock tree, before repair, placement estimate"

# =============================================================================
# Timing repair
# =============================================================================
# Hold is repaired on placement parasitics, setup on global-route ones. Hold
# repair of 2,334 endpoints on global-route parasitics had not finished its
# first pass after 20 minutes, because every inserted buffer reroutes its
# nets. The margin covers the few ps that flat timing finds worse inside a
# block than alone. The kit's delay cells, barred by the platform's pattern
# for weak cells, are freed for hold repair alone: with BUFx2 only, 1,070
# endpoints of 30 to 60 ps took 3,677 buffers (run 17).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {args} {
  global hold_margin hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal {*}$args
  set_dont_use $hold_cells
}

estimate_parasitics -placement
repair_hold -allow_setup_violations
detailed_placement

foreach round {1 2} {
  estimate_from_routes
  repair_design
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  estimate_parasitics -placement
  repair_hold
  detailed_placement
  estimate_from_routes
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "repair round %d: setup %.1f ps on global-route parasitics" $round $wns]
  if {$wns >= 0} {
    break
  }
}
global_connect

# =============================================================================
# Checks and reports
# =============================================================================
check_placement -verbose
check_macros
check_supplies VDD VSS

report_clock_tree_figures
report_slice "clock tree, repaired"

write_db $build/cts.odb
