# =============================================================================
# floorplan.tcl
# Notched outline, slices, pins and taps of the top
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/synth.odb
source flow/top/setup.tcl
read_constraints flow/sdc/wcb_top.func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline follows the slice abstract
set slice_master [[ord::get_db] findMaster wcb_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set channel $channel_width
set strip   $release_strip

source flow/top/outline.tcl
lassign [top_outline $slice_width $slice_height] die_width die_height notch_width notch_height

puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, slice %.3f x %.3f um" \
    $die_width $die_height $notch_width $notch_height $slice_width $slice_height]

# The notch is drawn in the outline itself, so no row is made there. The
# rows stand two row heights inside the outline, because pdngen drops the
# vias of a rail that straddles the die edge.
proc notched_outline {inset width height notch_width notch_height} {
    return [list \
        $inset                         [expr {$notch_height + $inset}] \
        [expr {$notch_width + $inset}] [expr {$notch_height + $inset}] \
        [expr {$notch_width + $inset}] $inset \
        [expr {$width - $inset}]       $inset \
        [expr {$width - $inset}]       [expr {$height - $inset}] \
        $inset                         [expr {$height - $inset}]]
}

set die_outline  [notched_outline 0    $die_width $die_height $notch_width $notch_height]
set core_outline [notched_outline $core_inset $die_width $die_height $notch_width $notch_height]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $tracks_tcl
set_top_parasitics

# The router works on the bounding box, so the notch is also blocked on
# every routing layer. It gets no placement blockage: it has no rows, and
# the global placer would count a blockage into the area of every fence.
set notch [list 0 0 [dbu $notch_width] [dbu $notch_height]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wcb_slice"} continue
    if {![regexp {gen_slice\\?\[(\d+)\\?\]\.u_slice} [$inst getName] -> index]} {
        error "slice instance [$inst getName] does not follow gen_slice\[k\].u_slice"
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 8} {
    error "found [dict size $slices] slices, not 8"
}

# A slice origin must lie on a site and a row, and put the slice's M3, M4 and
# M5 pins on the top's tracks, which share their offsets with the slice's.
# MX mirrors the horizontal tracks about the slice's half height.
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_x0    [[$block getCoreArea] xMin]
set core_y0    [[$block getCoreArea] yMin]

proc track_pattern {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [$layer getDirection] $origin $step]
}

set track_patterns [list [track_pattern M3] [track_pattern M4] [track_pattern M5]]
set slice_height_dbu [$slice_master getHeight]

proc legal_x {x} {
    foreach pattern $::track_patterns {
        lassign $pattern direction origin step
        if {$direction eq "VERTICAL" && $x % $step} {
            return 0
        }
    }
    return 1
}

proc legal_y {y orientation} {
    foreach pattern $::track_patterns {
        lassign $pattern direction origin step
        if {$direction ne "HORIZONTAL"} continue
        set reference [expr {$orientation eq "MX" ? $y + $::slice_height_dbu - 2 * $origin : $y}]
        if {$reference % $step} {
            return 0
        }
    }
    return 1
}

# The nearest legal origin at or below the wanted one, so that no channel or
# margin grows past its plan value
proc legal_origin {wanted_x wanted_y orientation} {
    set x [expr {$::core_x0 + (($wanted_x - $::core_x0) / $::site_width) * $::site_width}]
    while {![legal_x $x]} {
        incr x -$::site_width
    }
    set y [expr {$::core_y0 + (($wanted_y - $::core_y0) / $::row_height) * $::row_height}]
    while {![legal_y $y $orientation]} {
        incr y -$::row_height
    }
    return [list $x $y]
}

# Slices 0 to 3 face their bus edge down (R0), slices 4 to 7 up (MX), so that
# slices 2 to 5 all face the channel above row 1, where the gather lies.
# Columns 0 and 1 are in the left half, above the hub; 2 and 3 in the right.
set slice_places [dict create \
    0 {0 2 R0} \
    1 {1 2 R0} \
    2 {2 2 R0} \
    3 {3 2 R0} \
    4 {2 1 MX} \
    5 {3 1 MX} \
    6 {2 0 MX} \
    7 {3 0 MX}]

# Each column and row starts one channel from the last one's legal origin
set column_x {}
set wanted   [dbu $margin]
foreach column {0 1 2 3} {
    lappend column_x [lindex [legal_origin $wanted 0 R0] 0]
    set wanted [expr {[lindex $column_x end] + [$slice_master getWidth] + [dbu $channel]}]
}
set row_y  {}
set wanted [dbu $margin]
foreach {slice_row orientation} {0 MX 1 MX 2 R0} {
    lappend row_y [lindex [legal_origin 0 $wanted $orientation] 1]
    set wanted [expr {[lindex $row_y end] + $slice_height_dbu + [dbu $channel]}]
}

foreach index [lsort -integer [dict keys $slices]] {
    set inst [dict get $slices $index]
    lassign [dict get $slice_places $index] column slice_row orientation
    set x [lindex $column_x $column]
    set y [lindex $row_y $slice_row]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation $orientation -exact
    if {[[$inst getBBox] xMin] != $x || [[$inst getBBox] yMin] != $y} {
        error "[$inst getName] did not land at its legal origin"
    }
    $inst setPlacementStatus FIRM
}

# Channels between neighbouring slices
foreach {left right} {0 1 1 2 2 3 4 5 6 7} {
    set gap [expr {[microns [[[dict get $slices $right] getBBox] xMin]] - [microns [[[dict get $slices $left] getBBox] xMax]]}]
    puts [format "channel slice %d to %d: %.3f um" $left $right $gap]
    if {$gap > $channel + 0.0005} {
        error "channel between slices $left and $right is $gap um"
    }
}
foreach {lower upper} {6 4 4 2 7 5 5 3} {
    set gap [expr {[microns [[[dict get $slices $upper] getBBox] yMin]] - [microns [[[dict get $slices $lower] getBBox] yMax]]}]
    puts [format "channel slice %d to %d: %.3f um" $lower $upper $gap]
    if {$gap > $channel + 0.0005} {
        error "channel between slices $lower and $upper is $gap um"
    }
}

set row_y0 [microns [[[dict get $slices 6] getBBox] yMin]]
set row_y1 [microns [[[dict get $slices 4] getBBox] yMin]]
set row_y2 [microns [[[dict get $slices 2] getBBox] yMin]]
if {$notch_height + 20 > $row_y2} {
    error "the hub between the notch and the upper slice row is under 20 um"
}
if {$die_height - $row_y2 - $slice_height < $strip} {
    error "the release strip above the upper slice row is under $strip um"
}

# -----------------------------------------------------------------------------
# M5 over the slices
# -----------------------------------------------------------------------------
# The slice abstract's M5 obstruction is also made a routing obstruction of
# the top, because the global routes are made on a view without it
# (route_view.tcl), which keeps M6 whole over the slices.
source flow/top/route_view.tcl
if {[block_slice_m5] != 8} {
    error "M5 is not blocked over all 8 slices"
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $min_row_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Pins sit on the tracks of M4 (vertical edges) and M5 (horizontal edges),
# inside the outline. M5 pins also keep out of the M5 strap columns, which
# pdn.tcl centres every half strap pitch from the core's corner, because a
# strap that starts 0.3 um inside the edge blocks the pin's track.
proc strap_clear {layer_name position} {
    if {$layer_name ne "M5"} {
        return 1
    }
    set layer   [[ord::get_db_tech] findLayer $layer_name]
    set reach   [expr {($::strap_width + [microns [$layer getWidth]]) / 2 + [microns [$layer getSpacing]]}]
    set first   [expr {$::core_inset + $::strap_offset}]
    set step    [expr {$::strap_pitch / 2}]
    set nearest [expr {$first + round(($position - $first) / $step) * $step}]
    return [expr {abs($position - $nearest) >= $reach}]
}

# Track positions of count pins from start, step apart, past strap columns
proc edge_positions {layer_name side start step count} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$side eq "up" || $side eq "down"} {
        lassign [$grid getGridPatternX 0] origin tracks pitch
    } else {
        lassign [$grid getGridPatternY 0] origin tracks pitch
    }
    set origin [microns $origin]
    set pitch  [microns $pitch]

    set positions {}
    set position  $start
    while {[llength $positions] < $count} {
        set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
        if {[strap_clear $layer_name $track]} {
            lappend positions $track
        }
        set position [expr {$position + $step}]
    }
    return $positions
}

# Start that centres count pins between low and high
proc centred_start {layer_name side low high step count} {
    set positions [edge_positions $layer_name $side $low $step $count]
    set span [expr {[lindex $positions end] - [lindex $positions 0]}]
    return [expr {$low + ($high - $low - $span) / 2}]
}

# side is the direction into the block
proc place_edge_pins {ports layer_name side fixed start step} {
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set depth  $::pin_depth
    set width  [microns [$layer getWidth]]
    set inward [dict get {up 1 down -1 right 1 left -1} $side]
    set center [expr {$fixed + $inward * $depth / 2}]

    set positions [edge_positions $layer_name $side $start $step [llength $ports]]
    foreach port $ports track $positions {
        if {$side eq "up" || $side eq "down"} {
            place_pin -pin_name $port -layer $layer_name \
                -location [list $track $center] -pin_size [list $width $depth]
        } else {
            place_pin -pin_name $port -layer $layer_name \
                -location [list $center $track] -pin_size [list $depth $width]
        }
    }
    return $positions
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Inbound address along the hub's lower edge from the notch's inner corner
set ports [bus in_addr 40]
set positions [place_edge_pins $ports M5 up $notch_height [expr {$notch_width - 1.0}] -$bus_pin_step]
set address_left [lindex $positions end]

# Inbound data and byte enables, byte by byte, centred on the rest of the
# hub's lower edge
set ports {}
for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "in_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend ports "in_be\[$byte\]"
}
set step  $bus_pin_step
set start [centred_start M5 up 0 [expr {$address_left - 1.0}] $step [llength $ports]]
place_edge_pins $ports M5 up $notch_height $start $step

# Inbound control and the core clock and reset on the notch's vertical edge,
# in its upper 5 um. Spread 25 um down that edge they all climbed the 2.8 um
# strip beside slice 4, and its gcells overflowed by 85 in run 34.
set ports [concat core_clk core_rst_n in_valid in_ready in_relaxed [bus in_stream 5]]
place_edge_pins $ports M4 right $notch_width [expr {$notch_height - 1.0}] -$bus_pin_step

# Release port, byte by byte along the upper edge above slices 2 and 3
set ports {rel_valid rel_ready}
for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "rel_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend ports "rel_mask\[$byte\]"
}
lappend ports {*}[bus rel_addr 40]
set step  $bus_pin_step
set start [centred_start M5 down $notch_width $die_width $step [llength $ports]]
place_edge_pins $ports M5 down $die_height $start $step

# AHB-Lite and the fabric clock and reset on the right edge, centred on the
# channel above row 1
set ports [concat fabric_clk fabric_rst_n ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] \
    ahb_hwrite [bus ahb_hsize 3] ahb_hready ahb_hreadyout ahb_hresp \
    [bus ahb_hwdata 32] [bus ahb_hrdata 32]]
set step  $bus_pin_step
set start [expr {$row_y1 + $slice_height + $channel / 2 - $step * ([llength $ports] - 1) / 2}]
place_edge_pins $ports M4 left $die_width $start $step

# Scan and test along the lower edge of the right half
set ports [list scan_en test_mode]
for {set chain 0} {$chain < 33} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step  $scan_pin_step
set start [centred_start M5 up $notch_width $die_width $step [llength $ports]]
place_edge_pins $ports M5 up 0 $start $step

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_design_area
write_db $build/floorplan.odb
