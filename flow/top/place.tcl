# =============================================================================
# place.tcl
# Placement of the top's own cells and timing at SS
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/pdn.odb
source flow/top/setup.tcl
source flow/top/checks.tcl
source flow/top/route_view.tcl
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
# The placement is timing-driven only. With the copies of IN1, its
# routability rounds diverged in every trial of run 30 (HPWL from 1.5e6 to
# 1.6e7 um), with a congestion target of 1.2 or 1.4, with or without timing,
# and global routing judges congestion instead. PLACE_OPTIONS replaces the
# options for a trial. The placer runs on the route view, with M6 whole over
# the slices.
set place_options {-timing_driven}
if {[info exists ::env(PLACE_OPTIONS)]} {
    set place_options $::env(PLACE_OPTIONS)
}
swap_to_route_view
global_placement -density $place_density {*}$place_options
swap_to_slice_view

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

# Just inside the hub's lower edge, above the pins
set select_x [expr {$select_x / [llength $select_nets]}]
set select_y [expr {$select_y / [llength $select_nets] + [ord::microns_to_dbu $core_inset]}]
foreach inst $moved {
    $inst setLocation $select_x $select_y
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Release buffer in its strip
# -----------------------------------------------------------------------------
# In run 32 the placer left 320 slot flops and 80 of the output muxes at the
# right end of the gather channel, 100 um below their pins, and their clock
# leaves reached them from the strip on global routes with 400 ps of slew.
# In run 34 the read pointer's copies, the placer's buffers after them and
# after the muxes stayed there, and the last eight bytes missed by up to
# 257 ps on the global routes. Those buffers are removed, and every slot
# flop, pointer copy and output mux below the strip goes up to its lowest
# row.
proc release_cell {name} {
    return [expr {[string match {u_release.slot[01]*} $name] || [string match {u_release.rel_*} $name] \
        || [string match {u_release.read_pointers*} $name]}]
}

set release_buffers [dict create]
foreach inst [$block getInsts] {
    if {![release_cell [$inst getName]]} continue
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            set buffer [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]] && [string match place* [$buffer getName]]} {
                dict set release_buffers [$buffer getName] [get_cells [$buffer getName]]
                lappend queue [[$buffer findITerm Y] getNet]
            }
        }
    }
}
if {[dict size $release_buffers]} {
    remove_buffers {*}[dict values $release_buffers]
}

set strip_low [expr {[[[$block findInst {gen_slice\[2\].u_slice}] getBBox] yMax] + [ord::microns_to_dbu [expr {$macro_halo + 0.6}]]}]
set lifted 0
foreach inst [$block getInsts] {
    if {![release_cell [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $strip_low} {
        $inst setLocation $x $strip_low
        $inst setPlacementStatus PLACED
        incr lifted
    }
}
puts "release buffer: [dict size $release_buffers] placement buffers removed, $lifted slot flops, pointer copies and output muxes moved up into the strip"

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
# Risers of the gathers
# -----------------------------------------------------------------------------
# Each output of a column's gather goes straight up over the column's upper
# slice on M7 to a buffer in the strip above it, and runs along the strip to
# its join. In run 32 the 621 outputs of the gather of slices 0 and 1
# crossed into the right half at the hub's height and ran along the gather
# channel, whose left half overflowed. The outputs of the other two gathers
# went to their joins without risers until trial 37x: there the electrical
# repair split them, and of the 898 repair buffers that it left in the
# column channel between slices 2 and 3, 612 were on those outputs and 277
# on the feed; the channel's upper half (x = 480 to 520 um, y = 260 to 300
# um) held 143 of the 157 overflow in the global route's congestion report.
# The placer's buffers on the outputs are removed first.
proc gather_outputs {unit} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "u_release.u_gather_$unit/*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![string match "u_release.u_gather_$unit/*" [[$load getInst] getName]]} {
                    dict set nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

set risers 0
foreach unit {left middle right} {
    set riser_buffers [dict create]
    foreach net [gather_outputs $unit] {
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach load [$current getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [string match place* [$inst getName]]} {
                    dict set riser_buffers [$inst getName] [get_cells [$inst getName]]
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    if {[dict size $riser_buffers]} {
        remove_buffers {*}[dict values $riser_buffers]
    }

    set unit_risers 0
    foreach net [gather_outputs $unit] {
        set driver [[$net getFirstOutput] getInst]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match {u_release.gathered*} [[$load getInst] getName]]} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue

        set name   gather_riser_$risers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $crossing_buffer] $name]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        lassign [$driver getLocation] x y
        $buffer setLocation $x $strip_low
        $buffer setPlacementStatus PLACED
        incr risers
        incr unit_risers
    }
    if {$unit_risers < 600} {
        utl::error FLW 54 "$unit_risers outputs of the $unit gather reach the joins, fewer than 600"
    }
    puts "$unit gather: [dict size $riser_buffers] placement buffers removed, $unit_risers risers in the strip above its column"
}

# -----------------------------------------------------------------------------
# Copies of IN1 beside their slices
# -----------------------------------------------------------------------------
# Each copy flop, with the inverters and buffers between it and the slice
# pins, stands at the mean of the pins that it drives, held within the rows
# of its channel. Copies A0 and A1 serve slices 0 and 1 from the hub, B0
# and B1 slices 2 and 4 and slices 3 and 5 from the gather channel, and C0
# and C1 slices 6 and 7 from the lower channel. The pins of one column lie at
# the same x, so each copy flop stands beside or between its pins. They are moved after global placement and legalized with the
# rest. Fixed at these places during global placement, each flop and its
# inverter overfilled their density bin, and the placer's overflow stopped
# at 0.13.
# Duplicated registers that synthesis must keep apart
set expected_flops {
    {u_inbound.u_in1_a0.*}      624
    {u_inbound.u_in1_a1.*}      624
    {u_inbound.u_in1_b0.*}      625
    {u_inbound.u_in1_b1.*}      625
    {u_inbound.u_in1_c0.*}      624
    {u_inbound.u_in1_c1.*}      624
    {u_inbound.in1_target*}     8
    {u_release.read_pointers*}  8
}
foreach {pattern expected} $expected_flops {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
            incr found
        }
    }
    if {$found != $expected} {
        utl::error FLW 53 "$found flops match $pattern, not $expected"
    }
}

proc slice_loads {inst} {
    set pins  {}
    set chain {}
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} {
                lappend pins $load
            } elseif {[regexp {^(INV|BUF)} [[$cell getMaster] getName]] && [$cell getName] ni $chain} {
                lappend chain [$cell getName]
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return [list $pins $chain]
}

proc slice_box {index} {
    return [[[ord::get_db_block] findInst "gen_slice\\\[$index\\\].u_slice"] getBBox]
}

set halo      [ord::microns_to_dbu [expr {$macro_halo + 0.6}]]
set hub_top   [expr {[[slice_box 0] yMin] - $halo}]
set hub_low   [expr {[[$block getDieArea] yMax] / 2 + $halo}]
set copy_rows [dict create \
    a [list $hub_low $hub_top] \
    b [list [expr {[[slice_box 4] yMax] + $halo}] [expr {[[slice_box 2] yMin] - $halo}]] \
    c [list [expr {[[slice_box 6] yMax] + $halo}] [expr {[[slice_box 4] yMin] - $halo}]]]

# The bus-edge pins of slices 0 and 1 all lie at one height, so every flop
# of copies A0 and A1 would stand in the hub's top row, and those of the
# other copies on their channel's middle row. Legalized there, copy A and
# the gather's cells filled the five rows below the bus edges to 55 to 83%
# (1 um bands, run 38), where the slices' 2,778 bus pins come down, and the
# router's last round left 6,570 violations, all at y = 208 to 216 um; the
# gather channel's middle row was 75% full. The flops of each copy are
# therefore dealt, in the order of their x, over copy_levels heights
# copy_level_rows rows apart, below the hub's top for copy A and about the
# middle of the channel for the others, so that neighbouring pins' flops
# stand at different heights.
set copy_levels     [dict create a 8 b 5 c 5]
set copy_level_rows [dict create a 8 b 6 c 6]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set copy_counts [dict create a 0 b 0 c 0]
set copy_places {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {![regexp {^u_inbound\.u_in1_([abc])[01]\.} $name -> copy]} {
        continue
    }
    lassign [slice_loads $inst] pins chain
    if {![llength $pins]} continue
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    lassign [dict get $copy_rows $copy] row_low row_high
    set x [expr {$x / [llength $pins]}]
    set y [expr {max($row_low, min($row_high, $y / [llength $pins]))}]
    lappend copy_places [list $copy $x $y $inst $chain]
    dict incr copy_counts $copy
}
set ranks [dict create a 0 b 0 c 0]
foreach place [lsort -integer -index 1 $copy_places] {
    lassign $place copy x y inst chain
    set levels [dict get $copy_levels $copy]
    set level  [expr {[dict get $ranks $copy] % $levels}]
    if {$copy ne "a"} {
        set level [expr {$level - $levels / 2}]
    }
    lassign [dict get $copy_rows $copy] row_low row_high
    set y [expr {max($row_low, min($row_high, $y - $level * [dict get $copy_level_rows $copy] * $row_height))}]
    dict incr ranks $copy
    foreach cell [concat [list $inst] [lmap cell_name $chain {$block findInst $cell_name}]] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
dict for {copy count} $copy_counts {
    if {$count < 600} {
        utl::error FLW 51 "copy [string toupper $copy] of IN1 has $count flops that drive slice pins, fewer than 600"
    }
}
puts "IN1 copies beside their slices: [dict get $copy_counts a] flops of copies A0 and A1, [dict get $copy_counts b] of B0 and B1, [dict get $copy_counts c] of C0 and C1"

# -----------------------------------------------------------------------------
# One crossing of the feed of the right half's copies
# -----------------------------------------------------------------------------
# The feed from IN0 to copies B0 to C1 crosses into the right half once. In
# run 26, 1,277 nets ran from the hub into the right half across x = 318 to
# 324 um, against about 1,200 horizontal tracks within the hub's height,
# where the placer and repair gave each right-hand slice its own branch.
# Each feed bit gets one buffer in the channel between slices 1 and 2,
# spread over that channel's height, which drives both copies, so that each
# bit crosses over slice 2 at its own height on M6 and goes down to the
# channels on M7. A driver that the placer pulled into the right half is
# moved back to the hub's end. Timing repair runs without buffer removal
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

proc feed_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_inbound\.u_in1_[bc][01]\.} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            dict set nets [[$data getNet] getName] [$data getNet]
        }
    }
    return [dict values $nets]
}

# The placer's timing-driven rounds already buffered the feed. Those
# buffers are removed, so that each bit is one net again.
set tree_buffers [dict create]
foreach net [feed_nets] {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        dict set tree_buffers [$inst getName] [get_cells [$inst getName]]
        set net [[$inst findITerm A] getNet]
    }
}
puts "IN1 feed: [dict size $tree_buffers] placement buffers removed"
if {[dict size $tree_buffers]} {
    remove_buffers {*}[dict values $tree_buffers]
}

# Bits with loads on both sides of the hub's end
set crossing_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [feed_nets]] {
    if {[$net getFirstOutput] eq "NULL"} {
        utl::error FLW 49 "feed net [$net getName] has no driver"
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
    utl::error FLW 50 "$count feed bits of copies B0 to C1 cross into the right half from the hub, fewer than 600"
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

    set name   feed_crossing_$index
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
puts "IN1 feed: $count crossing buffers in the channel between slices 1 and 2, $right_drivers drivers moved from the right half to the hub's end"

# The right column's copies get a second buffer in the channel between
# slices 2 and 3, at the height of the bit's crossing buffer. Without it a
# bit drove up to 330 um of M6 and 300 um of M7 from the crossing buffer,
# and repair could only put its buffers in the channels' rows.
set column_slice [$block findInst {gen_slice\[3\].u_slice}]
set column_x     [[$column_slice getBBox] xMin]
set column_x0    [expr {[[$upper_slice getBBox] xMax] + [ord::microns_to_dbu 1.0]}]
set column_x1    [expr {$column_x - [ord::microns_to_dbu 1.0]}]
set column_count 0
for {set index 0} {$index < $count} {incr index} {
    set crossing [$block findInst feed_crossing_$index]
    set feed     [[$crossing findITerm Y] getNet]
    set right    {}
    foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getBBox] xMin] >= $column_x} {
            lappend right $iterm
        }
    }
    if {![llength $right]} continue

    set name   feed_column_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm $right {
        $iterm disconnect
        $iterm connect $output
    }
    lassign [$crossing getLocation] x y
    $buffer setLocation [expr {$column_x0 + ($column_x1 - $column_x0) * ($index % $columns) / $columns}] $y
    $buffer setPlacementStatus PLACED
    incr column_count
}
if {$column_count < 600} {
    utl::error FLW 52 "$column_count feed bits reach the right column's copies, fewer than 600"
}
puts "IN1 feed: $column_count column buffers in the channel between slices 2 and 3"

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

# -----------------------------------------------------------------------------
# Padding in legalization (trials)
# -----------------------------------------------------------------------------
# PLACE_PADDING gives every cell that many sites of padding on each side
# while the repaired placement is legalized, which spreads clusters into the
# free rows next to them. In run 30 the gather channel came out 91 to 100%
# full over x = 390 to 480 um (10 um bins) with the channel about half full.
# One site a side (top run 31) took the densest bin to 0.91 and two (trial
# 31b) to 0.84, but run 31's detailed route was no better: 96,722
# violations in its first round and 74,051 in its second (run 30: 95,275
# and 71,982). The default is no padding. The placer's incremental mode
# ignored the stage's density (target 0.14), unlocked the held cells and
# took the wire length from 1.59 to 3.46 million um within 310 iterations.
set legalize_padding 0
if {[info exists ::env(PLACE_PADDING)]} {
    set legalize_padding $::env(PLACE_PADDING)
}
set_placement_padding -global -left $legalize_padding -right $legalize_padding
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
set_placement_padding -global -left 0 -right 0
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
report_group $report "IN1 feed"                 -from [get_cells u_inbound.head*] -to [get_cells {u_inbound.u_in1_a?.* u_inbound.u_in1_b?.* u_inbound.u_in1_c?.*}]
report_group $report "IN1 copies to slices"     -from [get_cells {u_inbound.u_in1_a?.* u_inbound.u_in1_b?.* u_inbound.u_in1_c?.*}] -to [get_cells gen_slice*]
report_group $report "Worst path"

# Where each unit landed: 5th, 50th and 95th percentile of its cells' x and
# of their y, taken apart
set units {
    in0     {u_inbound.head* u_inbound.skid*}
    copy    {u_inbound.merge_enables*]}
    lookup  {u_inbound.merge_enables*_QN* u_inbound.port_write*}
    in1     {u_inbound.in1* u_inbound.u_in1_*}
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
