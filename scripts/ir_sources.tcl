#!/usr/bin/env tclsh
# =============================================================================
# ir_sources.tcl
# Bump pads and M9 feed points of the top
# =============================================================================

# =============================================================================
# Bump rule
# =============================================================================
# Each rail has a pad every pitch, VDD centred half a pitch from the die's
# corner and VSS a whole pitch, in both directions. A pad is kept where it
# lies wholly on the outline, clear of the notch in the lower-left corner.
proc bump_pads {die_width die_height notch_width notch_height pitch size} {
    set half [expr {$size / 2.0}]
    set pads [dict create VDD {} VSS {}]
    foreach {net offset} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
        for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
            for {set y $offset} {$y < $die_height} {set y [expr {$y + $pitch}]} {
                if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
                    continue
                }
                if {$x - $half < $notch_width && $y - $half < $notch_height} {
                    continue
                }
                dict lappend pads $net [list $x $y]
            }
        }
    }
    return $pads
}

# Every strap of the pad's own net under the pad gets three points, at the
# pad's centre and 6 um either side, where the strap reaches them. A strap is
# given as {centre bottom top} in um.
proc strap_points {x y size straps} {
    set points {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap centre bottom top
        if {abs($centre - $x) > $size / 2.0 || $y < $bottom || $y > $top} {
            continue
        }
        foreach dy {-6.0 0.0 6.0} {
            set point_y [expr {$y + $dy}]
            if {$point_y >= $bottom && $point_y <= $top} {
                lappend points [list $centre $point_y]
            }
        }
    }
    return $points
}

# Sources of [power], one line a pad, from a dict of each net's point lists
proc sources_block {net_points} {
    set text ""
    dict for {net pads} $net_points {
        append text "sources.$net = \[\n"
        foreach points $pads {
            if {![llength $points]} {
                continue
            }
            set items {}
            foreach point $points {
                lappend items [format {["M9", %.1f, %.1f]} {*}$point]
            }
            append text "    [join $items {, }],\n"
        }
        append text "\]\n"
    }
    return $text
}

namespace eval ir_sources {
    variable begin_marker "# Begin bump sources, written by scripts/ir_sources.tcl"
    variable end_marker   "# End bump sources"
    variable repository   [file dirname [file dirname [file normalize [info script]]]]
}

# =============================================================================
# Outline and M9 straps without a layout
# =============================================================================
proc ir_sources::read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The outline follows the slice's die size, through the floorplan's own
# outline rule
proc ir_sources::top_outline {} {
    set top [interp create]
    $top eval [read_file flow/top/settings.tcl]
    $top eval [read_file flow/top/outline.tcl]
    set slice [interp create]
    $slice eval [read_file flow/slice/settings.tcl]
    set size [list [$slice eval set die_width] [$slice eval set die_height]]
    interp delete $slice
    $top eval [list lassign [$top eval [list top_outline {*}$size]] die_width die_height notch_width notch_height]
    return $top
}

# pdn.tcl centres the VDD straps of M8 and M9 on multiples of the mesh pitch
# from the die's corner, and VSS half a pitch further. The M9 straps are the
# top's supply pins, so pdngen runs each over the whole core height, and
# over the notch from 1 um above its edge. Straps within 1 um of the core's
# side are left out, because a point past a strap stops sign-off's IR check.
proc ir_sources::mesh_straps {top net} {
    foreach name {die_width die_height notch_width notch_height core_inset mesh_pitch mesh_width} {
        set $name [$top eval set $name]
    }
    set clearance 1.0
    set half  [expr {$mesh_width / 2.0}]
    set first [expr {$net eq "VDD" ? $mesh_pitch : 1.5 * $mesh_pitch}]
    set right [expr {$die_width - $core_inset - $clearance}]
    set upper [expr {$die_height - $core_inset}]

    set straps {}
    for {set x $first} {$x + $half <= $right} {set x [expr {$x + $mesh_pitch}]} {
        if {$x - $half < $core_inset + $clearance} {
            continue
        }
        set lower $core_inset
        if {$x - $half < $notch_width + $core_inset} {
            set lower [expr {$notch_height + $clearance}]
        }
        lappend straps [list $x $lower $upper]
    }
    return $straps
}

# =============================================================================
# Sources block of the top's sign-off configuration
# =============================================================================
proc ir_sources::usage {} {
    puts stderr "usage: tclsh scripts/ir_sources.tcl ?--check? ?--config FILE?"
    exit 2
}

# Pads and points of each net in a sources block
proc ir_sources::block_counts {text} {
    set counts [dict create]
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
            dict set counts $net [list 0 0]
        } elseif {$net ne "" && [set points [regexp -all {\["M9",} $line]]} {
            lassign [dict get $counts $net] pads total
            dict set counts $net [list [incr pads] [incr total $points]]
        }
    }
    return $counts
}

proc ir_sources::main {arguments} {
    variable begin_marker
    variable end_marker
    variable repository

    set check 0
    set config signoff/wcb_top.toml
    while {[llength $arguments]} {
        set arguments [lassign $arguments option]
        switch -- $option {
            --check {
                set check 1
            }
            --config {
                if {![llength $arguments]} usage
                set arguments [lassign $arguments config]
            }
            default usage
        }
    }
    set config [file normalize $config]
    cd $repository

    # Pads and points from the outline
    set top [top_outline]
    lassign [$top eval {list $die_width $die_height $notch_width $notch_height $bump_pitch $bump_size}] \
        die_width die_height notch_width notch_height pitch size
    set pads [bump_pads $die_width $die_height $notch_width $notch_height $pitch $size]

    set net_points [dict create]
    dict for {net net_pads} $pads {
        set straps [mesh_straps $top $net]
        dict set net_points $net {}
        foreach pad $net_pads {
            dict lappend net_points $net [strap_points {*}$pad $size $straps]
        }
    }
    interp delete $top
    set block    [sources_block $net_points]
    set expected [block_counts $block]
    set outline  [format "outline %.2f x %.2f um, notch %.2f x %.2f um" \
        $die_width $die_height $notch_width $notch_height]

    # Committed block between the markers
    set text  [read_file $config]
    set start [string first "$begin_marker\n" $text]
    set stop  [string first "$end_marker\n" $text]
    if {$start < 0 || $stop < $start} {
        puts "FAIL  ir_sources     $config has no block from '$begin_marker' to '$end_marker'"
        exit 1
    }
    set body_start [expr {$start + [string length "$begin_marker\n"]}]
    set committed  [string range $text $body_start [expr {$stop - 1}]]

    if {$committed eq $block} {
        dict for {net count} $expected {
            puts [format "      %-4s  %d pads, %d points" $net {*}$count]
        }
        puts "PASS  ir_sources     [file tail $config] holds the sources of the $outline"
        exit 0
    }

    # Check: counts and the pad lines that differ
    if {$check} {
        set found [block_counts $committed]
        puts [format "      %-4s  %-20s  %s" rail committed "from the outline"]
        dict for {net count} $expected {
            set old [expr {[dict exists $found $net] ? [dict get $found $net] : {0 0}}]
            puts [format "      %-4s  %-20s  %s" $net \
                [format "%d pads, %d points" {*}$old] [format "%d pads, %d points" {*}$count]]
        }
        set old_lines [split [string trim $committed] \n]
        set new_lines [split [string trim $block] \n]
        foreach {sign lines others} [list - $old_lines $new_lines + $new_lines $old_lines] {
            set differing {}
            foreach line $lines {
                if {$line ni $others} {
                    lappend differing [string trim $line]
                }
            }
            foreach line [lrange $differing 0 7] {
                puts "      $sign $line"
            }
            if {[llength $differing] > 8} {
                puts "      $sign ... [expr {[llength $differing] - 8}] more"
            }
        }
        puts "FAIL  ir_sources     [file tail $config] differs from the $outline,\
            rewrite it with tclsh scripts/ir_sources.tcl"
        exit 1
    }

    # Rewrite
    set channel [open $config w]
    puts -nonewline $channel "[string range $text 0 [expr {$body_start - 1}]]$block[string range $text $stop end]"
    close $channel
    dict for {net count} $expected {
        puts [format "      %-4s  %d pads, %d points" $net {*}$count]
    }
    puts "wrote the sources of the $outline into [file tail $config]"
}

# flow/top/ir.tcl sources this file for the bump rule alone
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    ir_sources::main $::argv
}
