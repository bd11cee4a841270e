# =============================================================================
# scan.tcl
# Top scan flops and chains through the slices
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/place.odb
source flow/top/views.tcl
read_constraints flow/sdc/wcb_top.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 60 "no port $name, or no net on it"
    }
    return [$bterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_reset_synchronizer {name} {
    foreach pattern $::reset_synchronizers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Scan flops
# =============================================================================
# The placed flops are swapped in place for their scan twins, and the
# reset synchronizers stay plain flops. SI takes the flop's own QN until
# the chains are stitched.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name] || [is_reset_synchronizer [$inst getName]]} {
        continue
    }
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_flop_map $master_name]]
    set scan   [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    $scan setOrient    [$inst getOrient]
    $scan setLocation  {*}[$inst getLocation]
    odb::dbInst_destroy $inst
    $scan rename $name
    $scan setPlacementStatus PLACED
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    incr swapped
}
puts "scan flops: $swapped swapped"

# Every clock gate opens in shift
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $scan_enable
    }
}

# =============================================================================
# Flops by clock
# =============================================================================
# Before the tree a flop's clock net is a clock port's net or a clock gate's
# output, so the port is found through gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set flop [list $inst $x $y [$clock_net getName]]
    switch [clock_port $clock_net] {
        core_clk   {lappend core_flops $flop}
        fabric_clk {lappend fabric_flops $flop}
        default    {utl::error FLW 61 "[$inst getName] is clocked by neither core_clk nor fabric_clk"}
    }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $fabric_flops] on fabric_clk"

# =============================================================================
# Port paths
# =============================================================================
# The placement stage buffered the paths from scan_in to the slices and
# from the slices to scan_out. Those buffers are removed, and each path
# returns the slice pin at its far end, or nothing for the fabric chain.
proc remove_buffers_from {net direction} {
    set block  [ord::get_db_block]
    set ends   {}
    set buffers {}
    set nets   [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} continue
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm [expr {$direction eq "forward" ? "Y" : "A"}]] getNet]
            } else {
                lappend ends $iterm
            }
        }
    }
    foreach inst $buffers {
        set floating {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend floating [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach other $floating {
            if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
                odb::dbNet_destroy $other
            }
        }
    }
    return $ends
}

proc slice_pin {ends port} {
    if {[llength $ends] != 1 || ![[[[lindex $ends 0] getInst] getMaster] isBlock]} {
        utl::error FLW 62 "$port does not reach exactly one slice pin"
    }
    return [lindex $ends 0]
}

proc pin_center {iterm_or_bterm} {
    if {[catch {$iterm_or_bterm getBBox} box]} {
        set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain: port, first slice pin, second slice pin and their places
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set in_pin  [slice_pin [remove_buffers_from [port_net "scan_in\[$chain\]"] forward] "scan_in\[$chain\]"]
    set out_pin [slice_pin [remove_buffers_from [port_net "scan_out\[$chain\]"] backward] "scan_out\[$chain\]"]
    set bit [regsub {^scan_in} [[$in_pin getMTerm] getName] {}]
    if {[$in_pin getInst] ne [$out_pin getInst] || [[$out_pin getMTerm] getName] ne "scan_out$bit"} {
        utl::error FLW 63 "chain $chain enters [[$in_pin getInst] getName] and leaves [[$out_pin getInst] getName] on another chain"
    }
    lappend chains [list $chain $in_pin $out_pin {*}[pin_center $in_pin]]
}

# The fabric chain has no slice, and synthesis tied its output low. The tie
# can also hold other constant outputs (ahb_hresp), which keep it on a net
# of their own. Disconnected with the port's net, they were left floating.
set fabric_chain $core_chains
remove_buffers_from [port_net "scan_in\[$fabric_chain\]"] forward
foreach iterm [remove_buffers_from [port_net "scan_out\[$fabric_chain\]"] backward] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
        utl::error FLW 64 "scan_out\[$fabric_chain\] is driven by [$inst getName]"
    }
    set net [$iterm getNet]
    $iterm disconnect
    set kept [odb::dbNet_create $block "[$inst getName]_kept"]
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            $other disconnect
            $other connect $kept
        }
    }
    if {[llength [$kept getITerms]]} {
        $iterm connect $kept
    } else {
        odb::dbNet_destroy $kept
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# =============================================================================
# Chain order
# =============================================================================
# The core flops are split into equal vertical strips, which the core chains
# take in the order of their slice pins from left to right. Each strip is
# cut in two by x: the left half runs before the slice chain and the right
# half after it. As in the slice, the flops of one clock gate stay together,
# and a half is walked in bands across the strip. The half before the slice
# starts at the end nearer the scan_in pins and the half after it ends at
# the end nearer the scan_out pins, because the port paths have the
# tightest budgets.
set band [expr {round($scan_band * $dbu)}]

proc walk {cells from_y band} {
    global dbu
    if {![llength $cells]} {
        return {}
    }
    set groups [dict create]
    foreach cell $cells {
        dict lappend groups [lindex $cell 3] $cell
    }
    set heights {}
    set total 0.0
    dict for {clock members} $groups {
        set sum 0.0
        foreach cell $members {
            set sum [expr {$sum + [lindex $cell 2]}]
        }
        set total [expr {$total + $sum}]
        lappend heights [list $clock [expr {$sum / [llength $members]}]]
    }
    set direction [expr {$from_y <= $total / [llength $cells] ? "increasing" : "decreasing"}]
    set path {}
    set turn 0
    foreach entry [lsort -real -$direction -index 1 $heights] {
        set bands [dict create]
        foreach cell [dict get $groups [lindex $entry 0]] {
            dict lappend bands [expr {[lindex $cell 2] / $band}] $cell
        }
        foreach key [lsort -integer -$direction [dict keys $bands]] {
            set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
            foreach cell [lsort -integer -$sense -index 1 [dict get $bands $key]] {
                lappend path [lindex $cell 0]
            }
            incr turn
        }
    }
    return $path
}

# A chain that ends on the first stage of a synchronizer would shift its
# metastable value out, so such a flop trades places with its predecessor.
proc is_synchronizer_first {name} {
    foreach pattern $::synchronizer_first {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc keep_synchronizer_inside {path} {
    set last [expr {[llength $path] - 1}]
    if {$last >= 1 && [is_synchronizer_first [[lindex $path end] getName]]} {
        return [lreplace $path [expr {$last - 1}] $last [lindex $path end] [lindex $path end-1]]
    }
    return $path
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains     [lsort -integer -index 3 [lsort -integer -index 0 $chains]]
set count      [llength $core_flops]
set order      {}

for {set strip 0} {$strip < $core_chains} {incr strip} {
    lassign [lindex $chains $strip] chain in_pin out_pin pin_x pin_y
    set first [expr {$strip * $count / $core_chains}]
    set last  [expr {($strip + 1) * $count / $core_chains - 1}]
    set cells [lrange $core_flops $first $last]
    set half  [expr {[llength $cells] / 2}]

    lassign [pin_center [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]] port_x port_y
    set before [keep_synchronizer_inside [walk [lrange $cells 0 [expr {$half - 1}]] $port_y $band]]
    set after  [keep_synchronizer_inside [lreverse [walk [lrange $cells $half end] $port_y $band]]]
    lappend order [list $chain $before $in_pin $out_pin $after]
}

set fabric_path [keep_synchronizer_inside [walk $fabric_flops 0 $band]]
lappend order [list $fabric_chain $fabric_path "" "" {}]

# =============================================================================
# Stitching
# =============================================================================
# Every hop goes from QN to SI. Each scan port gets a buffer of its own
# beside its pin.
set buffer_master [$db findMaster $buffer_cell]
set row_step      [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_buffer {port name} {
    global block buffer_master row_step
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lassign [pin_center [$block findBTerm $port]] x y
    $buffer setLocation $x [expr {$y + $row_step}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc stitch {previous path} {
    foreach inst $path {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}

foreach entry $order {
    lassign $entry chain before in_pin out_pin after

    set buffer [port_buffer "scan_in\[$chain\]" "scan_in_buffer_$chain"]
    set net    [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    [$buffer findITerm Y] connect $net
    set net [stitch $net $before]

    if {$in_pin ne ""} {
        set old_net [$in_pin getNet]
        $in_pin disconnect
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
        $in_pin connect $net
        set net [$out_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_slice_out_$chain"]
            $out_pin connect $net
        }
    }
    set net [stitch $net $after]

    set buffer [port_buffer "scan_out\[$chain\]" "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [port_net "scan_out\[$chain\]"]

    if {$in_pin eq ""} {
        puts [format "chain %2d: %4d flops" $chain [llength $before]]
    } else {
        puts [format "chain %2d: %4d flops before the slice, %4d after" $chain [llength $before] [llength $after]]
    }
}

# =============================================================================
# Scan enable of the fabric domain
# =============================================================================
# The fabric flops and clock gates get a branch of their own from a buffer
# at the port. On the shared net, repair chained them behind the core
# domain's loads, 1,355 ps from the port against the 1,176 ps bound of the
# crossing.
set fabric_enable [odb::dbNet_create $block scan_enable_fabric]
set buffer [port_buffer scan_en scan_enable_fabric_buffer]
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm Y] connect $fabric_enable

set fabric_loads {}
foreach flop $fabric_flops {
    lappend fabric_loads [[lindex $flop 0] findITerm SE]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "fabric_clk"} {
        lappend fabric_loads [$inst findITerm SE]
    }
}
foreach load $fabric_loads {
    $load disconnect
    $load connect $fabric_enable
}
puts "scan enable: [llength $fabric_loads] fabric loads on a branch of their own"

# =============================================================================
# Scan enable tree of the core domain
# =============================================================================
# scan_en must reach about 5,600 pins across the die within one core period
# in function. Repair buffered it net by net and left it 270 ps over in run
# 24, so it gets a tree of its own first. The loads are halved by location
# until a group has at most the leaf fanout, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to the port.
set enable_leaf_fanout   24
set enable_branch_fanout 8
set enable_leaf_master   [$db findMaster BUFx4_ASAP7_75t_L]
set enable_branch_master [$db findMaster BUFx12_ASAP7_75t_L]

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
}

set level  0
set fanout $enable_leaf_fanout
set master $enable_leaf_master
set tree_buffers 0
while {[llength $loads] > $enable_branch_fanout} {
    set parents {}
    set index 0
    foreach group [split_groups $loads $fanout] {
        set name "scan_enable_tree_${level}_$index"
        set net  [odb::dbNet_create $block $name]
        set tree_buffer [odb::dbInst_create $block $master $name]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $tree_buffer setLocation $x $y
        $tree_buffer setPlacementStatus PLACED
        [$tree_buffer findITerm Y] connect $net
        lappend parents [list [$tree_buffer findITerm A] $x $y]
        incr index
        incr tree_buffers
    }
    puts "scan enable tree level $level: $index buffers of [$master getName]"
    set loads  $parents
    set fanout $enable_branch_fanout
    set master $enable_branch_master
    incr level
}
foreach item $loads {
    [lindex $item 0] connect $scan_enable
}
puts "scan enable: $tree_buffers tree buffers, [llength $loads] driven from the port"

global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Electrical repair
# =============================================================================
# scan_en now drives every flop, and the chains cross the die to the slices
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_reach
check_placement -verbose

# =============================================================================
# Chain check
# =============================================================================
# Each chain is walked from its port through buffers, flops and its slice
# chain to its scan_out port. A broken, shared or misrouted hop, a flop on
# the wrong clock, a chain that ends on a synchronizer's first stage, or a
# flop or clock gate left off scan stops the stage.
proc sinks_through_buffers {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set enabled [dict create]
foreach sink [sinks_through_buffers $scan_enable] {
    if {![catch {pin_name $sink} name]} {
        dict set enabled $name 1
    }
}

set visited [dict create]
foreach entry $order {
    lassign $entry chain before in_pin out_pin after
    set net    [port_net "scan_in\[$chain\]"]
    set clock  [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    set hops   0
    set slices 0
    set last   ""
    while 1 {
        set sinks {}
        foreach sink [sinks_through_buffers $net] {
            if {[catch {$sink getInst}]} {
                set name [$sink getName]
            } else {
                set name [[$sink getMTerm] getName]
            }
            if {[regexp {^(SI|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
                lappend sinks $sink
            }
        }
        if {[llength $sinks] != 1} {
            utl::error FLW 65 "chain $chain: net [$net getName] reaches [llength $sinks] scan sinks"
        }
        set sink [lindex $sinks 0]
        if {[catch {$sink getInst}]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                utl::error FLW 66 "chain $chain ends at port [$sink getName]"
            }
            break
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[pin_name $sink] ne [pin_name $in_pin]} {
                utl::error FLW 67 "chain $chain enters [pin_name $sink]"
            }
            if {$last ne "" && [is_synchronizer_first $last]} {
                utl::error FLW 72 "chain $chain enters its slice from $last"
            }
            incr slices
            set last ""
            set net [$out_pin getNet]
            continue
        }
        if {[[$sink getMTerm] getName] ne "SI"} {
            utl::error FLW 68 "chain $chain reaches [$inst getName]/[[$sink getMTerm] getName]"
        }
        if {[dict exists $visited [$inst getName]]} {
            utl::error FLW 69 "chain $chain: [$inst getName] is on a chain twice"
        }
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
            utl::error FLW 70 "chain $chain: [$inst getName] is not on $clock"
        }
        dict set visited [$inst getName] $chain
        incr hops
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {$slices != ($chain == $fabric_chain ? 0 : 1)} {
        utl::error FLW 71 "chain $chain passes $slices slices"
    }
    if {$last ne "" && [is_synchronizer_first $last]} {
        utl::error FLW 72 "chain $chain ends on $last"
    }
    if {$hops != [llength $before] + [llength $after]} {
        utl::error FLW 73 "chain $chain: $hops hops walked, [expr {[llength $before] + [llength $after]}] stitched"
    }
}

set errors {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_reset_synchronizer [$inst getName]]} {
        continue
    }
    if {[regexp {^(DFF|SDF)} $master] && ![dict exists $visited [$inst getName]]} {
        lappend errors "[$inst getName] is on no chain"
    }
    if {[regexp {^(SDF|ICG)} $master] && ![dict exists $enabled "[$inst getName]/SE"]} {
        lappend errors "[$inst getName]/SE is not driven from scan_en"
    }
}
if {[llength $errors]} {
    utl::error FLW 74 "[llength $errors] scan faults, first:\n[join [lrange $errors 0 9] \n]"
}
puts "scan: [dict size $visited] flops on [llength $order] chains"

# =============================================================================
# Reports
# =============================================================================
# The constraints are read again, so that those on scan_en reach the new SE
# pins. Read once, the timer checked SE like data and reported -227.6 ps
# here, against +26.0 ps in a fresh session.
read_constraints flow/sdc/wcb_top.func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "cells: [count_cells]"

write_db $build/scan.odb
write_verilog $build/scan.v
