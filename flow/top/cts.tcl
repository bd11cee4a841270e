# =============================================================================
# cts.tcl
# Top clock trees and timing repair on the built trees
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/scan.odb
source flow/top/views.tcl
source flow/top/checks.tcl
source flow/top/reports.tcl
source flow/slice/clock_gates.tcl
source flow/top/balance.tcl
source flow/top/route_view.tcl
read_constraints flow/sdc/wcb_top.func.sdc

set block [ord::get_db_block]

# =============================================================================
# Slice clock drivers
# =============================================================================
# Each slice clock pin is taken off the clock net before the tree is built
# and gets a driver of its own beside the pin, which the slice trunk below
# reaches. Left on the net, the slices went to the builder's macro tree
# together with the clock gates, which it padded with a chain of 34 delay
# buffers to 1.1 to 1.5 ns of insertion in a trial.
set db     [ord::get_db]
set master [$db findMaster $slice_clock_driver]
set slice_drivers {}
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    set index  [llength $slice_drivers]
    set pin    [$slice findITerm $slice_clock_pin]
    set driver [odb::dbInst_create $block $master "slice_clock_driver_$index"]
    set net    [odb::dbNet_create $block "slice_clock_$index"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$driver findITerm Y] connect $net
    set box [$pin getBBox]
    $driver setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
    $driver setPlacementStatus PLACED
    lappend slice_drivers [list $driver $slice]
}

# =============================================================================
# Clock trees
# =============================================================================
clone_clock_gates $max_gate_flops

# Cloning leaves each original gate where placement put it, which for the
# skid and head gates is the far end of the hub from the flops that they
# kept, and those flops were clocked 100 ps after the rest of their tap.
# Every gate is therefore moved to the centre of its own flops.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count > 0} {
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
detailed_placement -max_displacement $legalize_reach

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------
# The trunk runs along the gap between the upper and middle slice rows,
# which the hub continues to the left edge, and leaves it only through the
# channels between slice columns. No clock buffer can stand in a slice or
# in the notch.
set dbu    [$block getDbUnitsPerMicron]
set walls  {}
set notch  [lindex [notch_obstructions] 0]
lappend walls [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]

set slice_edges {}
set upper_bottom 0
set upper_top    0
set slices_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend slice_edges [$box xMin] [$box xMax]
    set upper_bottom [expr {max($upper_bottom, [$box yMin])}]
    set upper_top    [expr {max($upper_top, [$box yMax])}]
    set slices_right [expr {max($slices_right, [$box xMax])}]
}
set middle_top 0
foreach wall $walls {
    lassign $wall x0 y0 x1 y1
    if {$y1 <= $upper_bottom} {
        set middle_top [expr {max($middle_top, $y1)}]
    }
}
set spine_y [expr {($upper_bottom + $middle_top) / 2}]

# Channel centres between slice columns and beside the outer columns
set core     [$block getCoreArea]
set edges    [lsort -integer -unique [concat [$core xMin] $slice_edges [$core xMax]]]
set channels {}
foreach {left right} $edges {
    lappend channels [expr {($left + $right) / 2}]
}

# The channels and the right edge are told apart by the slice row below
# them. As one region, a tap's group could take in sinks of the gather
# channel and of the lower channel, 107 um apart across slices 4 and 5 and
# within the tap span: in run 38 a leaf of tap 18 ran from y = 106 to
# 213 um, and its registers (u_pending.merge_report_stream) saw 178.5 ps of
# clock slew at sign-off.
set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend row_bottoms [[$inst getBBox] yMin]
    }
}
set row_bottoms [lsort -integer -unique $row_bottoms]

proc clock_region {x y} {
    global upper_top upper_bottom slices_right notch row_bottoms
    if {$y >= $upper_top} {
        return release
    }
    set band 0
    foreach bottom $row_bottoms {
        if {$y >= $bottom} {
            incr band
        }
    }
    if {$x >= $slices_right} {
        return right_$band
    }
    if {$x < [$notch xMax] && $y < $upper_bottom} {
        return hub
    }
    return channel_$band
}

proc leg_blocked {x y0 y1} {
    global walls
    foreach wall $walls {
        lassign $wall left bottom right top
        if {$x > $left && $x < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

# Up or down to the spine, along it, then up or down a channel to the
# target's row
proc trunk_points {x0 y0 x1 y1} {
    global spine_y channels
    set column $x1
    if {[leg_blocked $x1 $spine_y $y1]} {
        set column [lindex $channels 0]
        foreach x $channels {
            if {abs($x - $x1) < abs($column - $x1)} {
                set column $x
            }
        }
    }
    return [list [list $x0 $y0] [list $x0 $spine_y] [list $column $spine_y] \
                 [list $column $y1] [list $x1 $y1]]
}

# -----------------------------------------------------------------------------
# Clock chains
# -----------------------------------------------------------------------------
# Repeaters every step along the points, from the source net to the pin
proc lay_chain {source points pin step master prefix} {
    set net   $source
    set count 0
    set left  $step
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set along  0.0
        while {$along + $left < $length} {
            set along [expr {$along + $left}]
            set left  $step
            set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
            set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
            set output [clock_net "${prefix}_$count"]
            clock_buffer $master "${prefix}_$count" $x $y $net $output
            set net $output
            incr count
        }
        set left [expr {$left - ($length - $along)}]
    }
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    return $count
}

# -----------------------------------------------------------------------------
# Sink groups and taps
# -----------------------------------------------------------------------------
# The top's flops and clock gates are split by region and by kind, gated or
# free, into groups of at most tap_sinks and at most tap_span um across,
# and each group gets a tap buffer at its centre. The builder balances only
# within a tap, and a gated branch arrives an ICG and a buffer level after
# a free one, so each tap is padded to the mean arrival of its own
# registers.
set tap_sinks  900
set tap_span   120
set tap_master BUFx12_ASAP7_75t_L

set clock_port [[$block findBTerm core_clk] getNet]
set members [dict create]
foreach iterm [$clock_port getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "free"}]
    dict lappend members [list [clock_region $x $y] $kind] [list $iterm $x $y]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers whose clock arrival stands for a tap, at most 60 of them
proc tap_registers {sinks kind} {
    set registers {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {$kind eq "free"} {
            lappend registers [pin_name $iterm]
            continue
        }
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        foreach flop [$gated getITerms] {
            if {[$flop isInputSignal]} {
                lappend registers [pin_name $flop]
            }
        }
    }
    set step [expr {max(1, [llength $registers] / 60)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [lindex $registers $index]
    }
    return $sample
}

# Groups wider than the span are split at their widest gap, so that a few
# sinks in a channel do not stretch a tap across a slice
proc split_by_span {sinks span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut    1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut    $index
        }
    }
    return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                   [split_by_span [lrange $sorted $cut end] $span]]
}

set taps {}
set gated_nets {}
dict for {key sinks} $members {
    lassign $key region kind
    set groups {}
    foreach part [split_by_place $sinks $tap_sinks] {
        set groups [concat $groups [split_by_span $part [expr {$tap_span * $dbu}]]]
    }
    foreach group $groups {
        set name "clock_tap_[llength $taps]"
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set registers [tap_registers $group $kind]
        set net [clock_net $name]
        set tap [odb::dbInst_create $block [$db findMaster $tap_master] $name]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        [$tap findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
            if {$kind eq "gated"} {
                lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
        lappend taps [list $tap $region $kind [llength $group] $registers]
        puts [format "%s: %s %s, %d sinks at (%.1f, %.1f) um" $name $region $kind \
            [llength $group] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------
# Two roots at the clock pin: one for the slice trunk, one for the top's
# own trunk, so that the delay which the top needs to meet the slices'
# insertion sits once at the root of its own trunk.
set trunk_step   [expr {70 * $dbu}]
set trunk_master BUFx12_ASAP7_75t_L

set root_x [[[$block findBTerm core_clk] getBBox] xMin]
set root_y [[[$block findBTerm core_clk] getBBox] yMin]
set slice_root_net [clock_net slice_clock_root]
set top_root_net   [clock_net top_clock_root]
set slice_root [clock_buffer $trunk_master slice_clock_root $root_x $root_y $clock_port $slice_root_net]
set top_root   [clock_buffer $trunk_master top_clock_root $root_x $root_y $clock_port $top_root_net]

set repeaters 0
foreach entry $slice_drivers {
    lassign $entry driver slice
    lassign [$driver getLocation] x y
    set prefix "[$driver getName]_trunk"
    incr repeaters [lay_chain $slice_root_net [trunk_points $root_x $root_y $x $y] \
        [$driver findITerm A] $trunk_step $trunk_master $prefix]
}
foreach entry $taps {
    set tap [lindex $entry 0]
    lassign [$tap getLocation] x y
    incr repeaters [lay_chain $top_root_net [trunk_points $root_x $root_y $x $y] \
        [$tap findITerm A] $trunk_step $trunk_master "[$tap getName]_trunk"]
}
puts "trunk: $repeaters repeaters, spine at [expr {double($spine_y) / $dbu}] um"

# -----------------------------------------------------------------------------
# Trees below the taps
# -----------------------------------------------------------------------------
# The builder works only on the nets listed, so the trunk keeps its
# repeaters. Nets behind a clock gate get a tree only when listed.
set tree_nets {}
foreach entry $taps {
    lappend tree_nets [[[lindex $entry 0] findITerm Y] getNet]
}
set fabric_port [[$block findBTerm fabric_clk] getNet]
lappend tree_nets $fabric_port
foreach iterm [$fabric_port getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
set names {}
foreach net [concat $tree_nets [lsort -unique $gated_nets]] {
    lappend names [$net getName]
}

detailed_placement -max_displacement $legalize_reach
clock_tree_synthesis -clk_nets $names -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -no_insertion_delay -dont_use_dummy_load -apply_ndr none

# =============================================================================
# Constraints on the built trees
# =============================================================================
# Port budgets count from the mean clock arrival, which needs the tree
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $legalize_reach

# =============================================================================
# Balance across the hierarchy
# =============================================================================
# A slice's flops see its pin's arrival plus the model's clock-tree-path
# delay. Every tap and slice trunk is padded with buffers to the latest
# mean arrival among them at SS. The delay shared by all taps goes ahead of
# the top's root, the rest ahead of each tap or slice driver. The first pass
# pads by the floor of an assumed buffer delay, and later passes use the
# delay measured on the shared run, until the spread is within one buffer.
set insertion [dict get [slice_insertion SS] max]

proc group_arrivals {} {
    global taps slice_drivers insertion slice_clock_pin
    set arrivals {}
    foreach entry $taps {
        lassign $entry tap region kind count registers
        set sum 0.0
        foreach name $registers {
            set sum [expr {$sum + [clock_arrival [get_pins $name] SS]}]
        }
        lappend arrivals [list [$tap findITerm A] [expr {$sum / [llength $registers]}] top]
    }
    foreach entry $slice_drivers {
        lassign $entry driver slice
        set pin [get_pins [$slice getName]/$slice_clock_pin]
        lappend arrivals [list [$driver findITerm A] [expr {[clock_arrival $pin SS] + $insertion}] slice]
    }
    return $arrivals
}

set pad_delay     26.0
set padded        0
set shared        0
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set arrivals [group_arrivals]
    set target 0.0
    foreach entry $arrivals {
        set target [expr {max($target, [lindex $entry 1])}]
    }
    set spread 0.0
    foreach entry $arrivals {
        set spread [expr {max($spread, $target - [lindex $entry 1])}]
    }

    # Delay of one pad buffer, from the shared run at the top's root
    if {$shared > 0} {
        set own [expr {[clock_arrival [get_pins top_clock_root/A] SS] - \
                       [clock_arrival [get_pins slice_clock_root/A] SS]}]
        set pad_delay [expr {$own / $shared}]
    }
    foreach entry $arrivals {
        lassign $entry pin arrival level
        puts [format "  %-40s %7.1f ps" [pin_name $pin] $arrival]
    }
    puts [format "balance pass %d: latest %.1f ps, spread %.1f ps, %.1f ps a pad buffer" \
        $pass $target $spread $pad_delay]
    if {$spread <= $pad_delay} {
        break
    }

    # Shared delay at the top's root, once
    set common 0
    if {$pass == 1} {
        set top_deficits {}
        foreach entry $arrivals {
            lassign $entry pin arrival level
            if {$level eq "top"} {
                lappend top_deficits [expr {$target - $arrival}]
            }
        }
        set common [expr {int(floor([tcl::mathfunc::min {*}$top_deficits] / $pad_delay))}]
        if {$common > 0} {
            insert_pad [$top_root findITerm A] $common $pad_master top_clock_delay
            set shared $common
        }
    }

    foreach entry $arrivals {
        lassign $entry pin arrival level
        set deficit [expr {$target - $arrival}]
        if {$level eq "top"} {
            set deficit [expr {$deficit - $common * $pad_delay}]
        }
        if {$pass == 1} {
            set count [expr {int(floor($deficit / $pad_delay))}]
        } else {
            set count [expr {int(round($deficit / $pad_delay))}]
        }
        if {$count <= 0} continue
        insert_pad $pin $count $pad_master clock_pad
        incr padded $count
    }
    detailed_placement -max_displacement $legalize_reach
}
puts "balance: [expr {$shared + $padded}] pad buffers, $shared of them shared at the top's root"

estimate_parasitics -placement
report_clock_tree_figures
report_top "clock tree, before repair, placement estimate"

# =============================================================================
# Timing repair
# =============================================================================
# The estimating routes stop after a few rip-up rounds, because each round
# takes minutes on the top and the estimate needs no legal route
proc estimate_from_routes {} {
    swap_to_route_view
    global_route -allow_congestion -congestion_iterations $::estimate_iterations
    swap_to_slice_view
    estimate_parasitics -global_routing
}

# Hold is repaired on placement parasitics and setup on global-route ones,
# as in the slice
estimate_parasitics -placement
repair_hold -allow_setup_violations
detailed_placement -max_displacement $legalize_reach

foreach round {1 2} {
    estimate_from_routes
    repair_design
    # Buffer removal would join the two sides of a broadcast crossing again
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    estimate_parasitics -placement
    repair_hold
    detailed_placement -max_displacement $legalize_reach
    estimate_from_routes
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts [format "repair round %d: setup %.1f ps on global-route parasitics" $round $wns]
    if {$wns >= $setup_margin} {
        break
    }
}
global_connect

# =============================================================================
# Checks and reports
# =============================================================================
check_placement -verbose
check_macros
check_notch
check_bump_supplies VDD VSS

report_clock_tree_figures
report_top "clock tree, repaired, global-route estimate"

write_db $build/cts.odb
