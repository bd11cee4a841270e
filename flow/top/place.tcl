# =============================================================================
# place.tcl
# Placement of the top's own cells and timing at SS
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/pdn.odb
source flow/top/setup.tcl
source flow/top/checks.tcl
read_constraints flow/sdc/wcb_top.func.sdc

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Checks before placement
# -----------------------------------------------------------------------------
# The grid itself was checked in its own stage, and is checked again at the end
check_macros
check_notch
check_top_constraints $asynchronous_inputs

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# No fences. The global placer counts the row-free notch into the area of
# every fence and diverges (GPL-0305), and a fence that takes in the notch
# did not converge with timing and routability on. The pins and the slices'
# bus edges pull the units into the hub, the channels and the release strip.
# The routability loop stops once the weighted congestion is down to 1.2.
# With the one-row halo it went on for 15 rounds to 1.11 and, after it
# reverted to its best snapshot, the placement diverged twice (HPWL from
# 1.2e6 to 1.5e7 um), where run 25 had ended at 1.13.
global_placement -density $place_density -timing_driven -routability_driven \
    -routability_target_rc_metric 1.2

# -----------------------------------------------------------------------------
# Merge-enable lookup beside the port
# -----------------------------------------------------------------------------
# The lookup's 32 inputs from the copy pull it to the right edge, and the
# buffers on in_stream take the port's other loads along. Its gates and the
# two flops after it are moved to the in_stream pins, and those buffers are
# removed for repair to rebuild. The copy stays, as its D input comes late
# from the reset tree.
proc fanout_cone {nets} {
    set logic [dict create]
    set flops [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set name [$inst getName]
            if {[dict exists $logic $name] || [dict exists $flops $name]} continue
            if {[[$inst getMaster] isBlock]} {
                utl::error FLW 47 "[$net getName] reaches the slice $name"
            }
            if {[[$inst getMaster] isSequential]} {
                dict set flops $name $inst
                continue
            }
            dict set logic $name $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return [list $logic $flops]
}

set copy_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match {u_inbound.merge_enables*} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend copy_nets [$iterm getNet]
            }
        }
    }
}
set select_nets {}
set select_x 0
set select_y 0
foreach bterm [$block getBTerms] {
    if {[string match {in_stream*} [$bterm getName]]} {
        lappend select_nets [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set select_x [expr {$select_x + ([$box xMin] + [$box xMax]) / 2}]
        set select_y [expr {$select_y + ([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $copy_nets] != 32 || [llength $select_nets] != 5} {
    utl::error FLW 46 "found [llength $copy_nets] merge-enable copy outputs and [llength $select_nets] in_stream pins, not 32 and 5"
}

lassign [fanout_cone $select_nets] select_logic
lassign [fanout_cone $copy_nets] lookup lookup_flops
if {[dict size $lookup_flops] != 2} {
    utl::error FLW 46 "the merge-enable lookup ends in [dict size $lookup_flops] flops, not 2"
}

# Gates of the in_stream cone that feed the lookup
set queue [dict values $lookup]
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            set name [[$source getInst] getName]
            if {[$source isOutputSignal] && [dict exists $select_logic $name] && ![dict exists $lookup $name]} {
                dict set lookup $name [$source getInst]
                lappend queue [$source getInst]
            }
        }
    }
}

set buffers {}
set moved [dict values $lookup_flops]
foreach inst [dict values [dict merge $select_logic $lookup]] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [get_cells [$inst getName]]
    } elseif {[dict exists $lookup [$inst getName]]} {
        lappend moved $inst
    }
}
puts "merge-enable lookup: [llength $moved] cells moved, [llength $buffers] buffers removed"

# remove_buffers strips every buffer in the design when its list is empty
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}

# Just inside the notch's vertical edge, level with the pins
set select_x [expr {$select_x / [llength $select_nets] + [ord::microns_to_dbu $core_inset]}]
set select_y [expr {$select_y / [llength $select_nets]}]
foreach inst $moved {
    $inst setLocation $select_x $select_y
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Last gather level beside the release buffer
# -----------------------------------------------------------------------------
# The gate that joins a bit of the three column gathers drives only that
# bit's two slot flops, so it is moved to them with any buffer between. The
# placer left these gates in the gather channel, where their inputs ran
# beside the inbound broadcast and overflowed M6 over slices 2 and 4.
proc driver_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            break
        }
        lappend chain $driver
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set join_slots [dict create]
foreach inst [$block getInsts] {
    if {![string match {u_release.slot[01]*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach driver [driver_chain [[$inst findITerm D] getNet]] {
        dict lappend join_slots [$driver getName] $inst
    }
}

set moved_joins 0
dict for {name slots} $join_slots {
    set x 0
    set y 0
    foreach slot $slots {
        lassign [$slot getLocation] slot_x slot_y
        incr x $slot_x
        incr y $slot_y
    }
    set join [$block findInst $name]
    $join setLocation [expr {$x / [llength $slots]}] [expr {$y / [llength $slots]}]
    $join setPlacementStatus PLACED
    if {![string match BUF* [[$join getMaster] getName]]} {
        incr moved_joins
    }
}
if {$moved_joins < 616} {
    utl::error FLW 48 "found $moved_joins gather joins before the slot flops, fewer than 616"
}
puts "gather joins: $moved_joins gates and [expr {[dict size $join_slots] - $moved_joins}] buffers moved to the slots"

# -----------------------------------------------------------------------------
# One crossing of the inbound broadcast
# -----------------------------------------------------------------------------
# In run 26, 1,277 nets ran from the hub into the right half across x = 318
# to 324 um, against about 1,200 horizontal tracks within the hub's height,
# and about 1,100 of them belonged to the 623-bit broadcast. The placer had
# pulled most of its drivers toward the six right-hand slices, and repair
# gave those slices separate branches across the hub's end. Each bit now
# gets one buffer for every slice pin of the right half, and a driver in the
# right half is moved back to the hub's end. With the buffers at the hub's
# end (run 27) the branches to slices 6 and 7 took the 2.8 um strip beside
# the notch (864 overflow there); spread along the gather channel (run 28)
# the nets from the hub to them and their trees to the far column ran
# horizontally within the hub's height again (M6 overflow 3,314). The
# global router gives M6 over a slice about half of its tracks (capacity 4
# in a 0.57 um cell against 8 in the channels), so the 51 um of the hub's
# height cannot carry the crossing. The buffers now stand in the channel
# between slices 1 and 2, spread over its 92 um height, so that each bit
# crosses x = 316 um at its own height over slice 2 on M6 and goes down to
# slices 2, 4 and 6 (and 3, 5 and 7) on M7, which the slices leave free.
# Timing repair runs without buffer removal
# from here on, which would join the two sides again. The buffers cannot be
# dont_touch, because repair_design then stops on the net before them
# (RSZ-3006).
set die_box     [$block getDieArea]
set right_slice [$block findInst {gen_slice\[4\].u_slice}]
set upper_slice [$block findInst {gen_slice\[2\].u_slice}]
set crossing_x  [[$right_slice getBBox] xMin]
set driver_x    [expr {$crossing_x - [ord::microns_to_dbu $crossing_driver_inset]}]
set hub_low     [expr {[$die_box yMax] / 2 + [ord::microns_to_dbu $crossing_driver_inset]}]
set hub_high    [expr {[[$upper_slice getBBox] yMin] - [ord::microns_to_dbu $crossing_driver_inset]}]
# The channel between slices 1 and 2, less the halo and a margin
set left_slice  [$block findInst {gen_slice\[1\].u_slice}]
lassign $crossing_buffer_span span_start span_end
set span_x0     [expr {[[$left_slice getBBox] xMax] + [ord::microns_to_dbu 1.0]}]
set span_x1     [expr {[[$upper_slice getBBox] xMin] - [ord::microns_to_dbu 1.0]}]
set channel_y0  [expr {[[$upper_slice getBBox] yMin] + [ord::microns_to_dbu $span_start]}]
set channel_y1  [expr {[[$upper_slice getBBox] yMax] - [ord::microns_to_dbu $span_end]}]
set buffer_master [[ord::get_db] findMaster $crossing_buffer]

proc broadcast_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match wr_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return [dict values $nets]
}

# The placer's timing-driven rounds already buffered the broadcast. Those
# buffers are removed, so that each bit is one net again.
set tree_buffers [dict create]
foreach net [broadcast_nets] {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        dict set tree_buffers [$inst getName] [get_cells [$inst getName]]
        set net [[$inst findITerm A] getNet]
    }
}
puts "inbound broadcast: [dict size $tree_buffers] placement buffers removed"
if {[dict size $tree_buffers]} {
    remove_buffers {*}[dict values $tree_buffers]
}

# Bits with slice pins on both sides of the hub's end
set crossing_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [broadcast_nets]] {
    if {[$net getFirstOutput] eq "NULL"} {
        utl::error FLW 49 "broadcast net [$net getName] has no driver"
    }
    set near 0
    set far  {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getBBox] xMin] >= $crossing_x} {
            lappend far $iterm
        } else {
            incr near
        }
    }
    if {$near && [llength $far]} {
        lappend crossing_nets [list $net $far]
    }
}
set count [llength $crossing_nets]
if {$count < 600} {
    utl::error FLW 50 "$count broadcast bits cross into the right half from the hub, fewer than 600"
}

set columns $crossing_buffer_columns
set index 0
set right_drivers 0
foreach entry $crossing_nets {
    lassign $entry net far
    set driver_inst [[$net getFirstOutput] getInst]
    lassign [$driver_inst getLocation] x y
    if {$x >= $crossing_x} {
        $driver_inst setLocation $driver_x [expr {max($hub_low, min($hub_high, $y))}]
        incr right_drivers
    }

    set name   broadcast_crossing_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    set x [expr {$span_x0 + ($span_x1 - $span_x0) * ($index % $columns) / $columns}]
    set y [expr {$channel_y0 + ($channel_y1 - $channel_y0) * $index / $count}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "inbound broadcast: $count crossing buffers in the channel between slices 1 and 2, $right_drivers drivers moved from the right half to the hub's end"

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------
# The slice's timing model gives its pins no transition limit, and in run 27
# a broadcast net reached slice 7 with a 1.23 ns slew that repair never saw.
# Repair works to sign-off's limit less a margin. In the constraints, the
# limit made the placer's timing-driven rounds diverge (run 28).
set_max_transition 300 [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair keeps the 25 ps of setup slack that closure holds for the kit update
repair_timing -setup -setup_margin 25 -max_utilization 70 -skip_buffer_removal

# Buffers that repair puts over the notch or a slice, where there are no
# rows, need a longer reach than the default: one was left unplaced in the
# first placement with scan_en as an asynchronous input
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks after placement
# -----------------------------------------------------------------------------
# A failed check keeps the placement apart for diagnosis and stops the stage
set failed [catch {
    check_macros
    check_notch
    check_bump_supplies VDD VSS
    check_top_constraints $asynchronous_inputs
} message]
if {$failed} {
    write_db $build/place_failed.odb
    utl::error FLW 45 $message
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/place_timing.rpt

proc report_group {report title args} {
    set channel [open $report a]
    puts $channel "\n===== $title"
    close $channel
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 {*}$args >> $report
}

file delete $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

set far_slices  [get_cells {gen_slice[3].u_slice gen_slice[5].u_slice gen_slice[7].u_slice}]
set near_slices [get_cells {gen_slice[0].u_slice gen_slice[1].u_slice}]
set low_slices  [get_cells {gen_slice[6].u_slice gen_slice[7].u_slice}]

report_group $report "IN0 hold check"           -to [get_cells {u_inbound.in1* u_inbound.head* u_inbound.close_valid}]
report_group $report "Outstanding counts"       -to [get_cells {u_pending.gen_stream* u_pending.nonzero*}]
report_group $report "Release arbiter"          -to [get_cells {u_release.grant* u_release.above_mask*}]
report_group $report "Gather from slices 0, 1"  -from $near_slices -to [get_cells u_release.slot*]
report_group $report "Gather from slices 6, 7"  -from $low_slices -to [get_cells u_release.slot*]
report_group $report "Inbound broadcast"        -from [get_cells u_inbound.in1*] -to $far_slices
report_group $report "Worst path"

# Where each unit landed: 5th, 50th and 95th percentile of its cells' x and
# of their y, taken apart
set units {
    in0     {u_inbound.head* u_inbound.skid*}
    copy    {u_inbound.merge_enables*]}
    lookup  {u_inbound.merge_enables*_QN* u_inbound.port_write*}
    in1     {u_inbound.in1*}
    counts  {u_pending.*}
    arbiter {u_release.grant* u_release.above_mask*}
    gather  {u_release.gathered* out_*}
    left    {u_release.u_gather_left/*}
    middle  {u_release.u_gather_middle/*}
    right   {u_release.u_gather_right/*}
    release {u_release.slot* u_release.head*}
    regs    {u_regs.* u_config_crossing.* u_occupancy_crossing.*}
}
set channel [open $report a]
puts $channel "\n===== Unit spread (um)"
foreach {unit patterns} $units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs [ord::dbu_to_microns $x]
                lappend ys [ord::dbu_to_microns $y]
                break
            }
        }
    }
    set spread {}
    foreach values [list [lsort -real $xs] [lsort -real $ys]] {
        set last [expr {[llength $values] - 1}]
        foreach fraction {0.05 0.5 0.95} {
            lappend spread [format %.0f [lindex $values [expr {int($fraction * $last)}]]]
        }
    }
    puts $channel [format "%-8s %6d cells  x %4s %4s %4s  y %4s %4s %4s" $unit [llength $xs] {*}$spread]
}
close $channel

report_design_area
report_cell_usage

write_db $build/place.odb
write_verilog $build/place.v
