# =============================================================================
# balance.tcl
# Clock buffers, pads and balance of the top's taps
# =============================================================================

# -----------------------------------------------------------------------------
# Clock buffers and pads
# -----------------------------------------------------------------------------
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# A run of buffers ahead of one pin, placed at its cell
set pad_master BUFx4_ASAP7_75t_L
set pad_count  0
proc insert_pad {pin count master prefix} {
    global pad_count
    set net [$pin getNet]
    lassign [[$pin getInst] getLocation] x y
    $pin disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "${prefix}_[incr pad_count]"
        set output [clock_net $name]
        clock_buffer $master $name $x $y $net $output
        set net $output
    }
    $pin connect $net
}


# -----------------------------------------------------------------------------
# Arrivals of the taps and slice drivers
# -----------------------------------------------------------------------------
# Register clock pins below a net, through clock buffers and gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set gate [string match ICG* [$master getName]]
            if {!$gate && ([$master isSequential] || [$master isBlock])} {
                lappend sinks $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Mean SS arrival of each tap's registers, at most 60 of them, and the
# arrival inside each slice, its pin's arrival plus the model's
# clock-tree-path delay. Each entry is the pin to pad and its arrival.
proc tap_arrivals {} {
    global slice_clock_pin
    set block     [ord::get_db_block]
    set insertion [dict get [slice_insertion SS] max]
    set arrivals {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_tap_[0-9]+$} $name]} {
            set sinks [clock_sinks [[$inst findITerm Y] getNet]]
            set step [expr {max(1, [llength $sinks] / 60)}]
            set sum   0.0
            set count 0
            for {set index 0} {$index < [llength $sinks]} {incr index $step} {
                set iterm [lindex $sinks $index]
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sum [expr {$sum + [clock_arrival $pin SS]}]
                incr count
            }
            lappend arrivals [list [$inst findITerm A] [expr {$sum / $count}]]
        } elseif {[regexp {^slice_clock_driver_[0-9]+$} $name]} {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set slice [$iterm getInst]
                }
            }
            set pin [get_pins [$slice getName]/$slice_clock_pin]
            lappend arrivals [list [$inst findITerm A] [expr {[clock_arrival $pin SS] + $insertion}]]
        }
    }
    return $arrivals
}

# Mean SS delay of the pad buffers that the clock stage placed
proc pad_buffer_delay {fallback} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_pad_* [$inst getName]] || [llength $delays] >= 20} continue
        set name [$inst getName]
        lappend delays [expr {[clock_arrival [get_pins $name/Y] SS] - [clock_arrival [get_pins $name/A] SS]}]
    }
    if {![llength $delays]} {
        return $fallback
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
