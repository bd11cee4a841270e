# =============================================================================
# checks.tcl
# Top stage gates for constraints, notch and supplies
# =============================================================================

source flow/common/checks.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The names that check_setup lists under its warning, one a line
proc check_setup_names {args} {
    utl::teeStringBegin
    check_setup -verbose {*}$args
    set names {}
    foreach line [split [utl::teeStringEnd] "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# A scan output that a slice drives from its own chain, through port buffers
# at most, has no arc and so no constrained endpoint until the slice's
# chains are stitched.
proc unstitched_scan_output {port} {
    if {![string match scan_out* $port]} {
        return 0
    }
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# As check_constraints, except for two cases. The raw resets may lack an
# input delay, because they are asynchronous inputs bounded by set_max_delay
# alone. Scan outputs of unstitched slice chains may be unconstrained.
proc check_top_constraints {asynchronous_inputs} {
    if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
        utl::error FLW 40 "check_setup found unclocked or looping timing"
    }
    set errors {}
    set unstitched 0
    set asynchronous 0
    foreach endpoint [check_setup_names -unconstrained_endpoints] {
        if {[unstitched_scan_output $endpoint]} {
            incr unstitched
        } elseif {[reached_from_only $endpoint $asynchronous_inputs]} {
            # A clock gate's test enable that only scan_en reaches is timed
            # by the set_max_delay of that input, which has no clock
            incr asynchronous
        } else {
            lappend errors "unconstrained endpoint $endpoint"
        }
    }
    foreach port [check_setup_names -no_input_delay] {
        if {$port ni $asynchronous_inputs} {
            lappend errors "input $port has no input delay"
        }
    }
    if {[llength $errors]} {
        utl::error FLW 44 "[llength $errors] constraint gaps, first:\n[join [lrange $errors 0 9] \n]"
    }
    if {$unstitched} {
        puts "note: $unstitched scan outputs come from unstitched slice chains and are not timed"
    }
    if {$asynchronous} {
        puts "note: $asynchronous endpoints are reached only from asynchronous inputs and timed by their set_max_delay"
    }
    puts "check: constraints clean"
}

# True when every startpoint in the fan-in of an endpoint is one of the named
# input ports
proc reached_from_only {endpoint ports} {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        return 0
    }
    set starts [get_fanin -to $pins -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[get_full_name $start] ni $ports} {
            return 0
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------
# The top's own obstructions that lie inside no macro. The others are the
# M5 obstructions over the slices.
proc notch_obstructions {} {
    set block  [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set notches {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction getInstance] ne "NULL"} continue
        set box    [$obstruction getBBox]
        set inside 0
        foreach macro $macros {
            if {[$box xMin] >= [$macro xMin] && [$box yMin] >= [$macro yMin] &&
                [$box xMax] <= [$macro xMax] && [$box yMax] <= [$macro yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend notches $box
        }
    }
    return $notches
}

# The common macro check works on the core's bounding box, which covers the
# notch, so every macro is also held clear of the notch's obstructions.
proc check_notch {} {
    set block   [ord::get_db_block]
    set errors  {}
    set notches [notch_obstructions]
    if {![llength $notches]} {
        utl::error FLW 41 "the notch has no routing obstruction"
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach area $notches {
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
                [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                lappend errors "[$inst getName] overlaps the notch"
                break
            }
        }
    }
    if {[llength $errors]} {
        utl::error FLW 42 "illegal macros:\n[join $errors \n]"
    }
    puts "check: no macro in the notch"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# The top has no supply pins: the bumps feed its M9 straps. Each supply pin
# must be on its net, and the grid must reach every one of them.
proc check_bump_supplies {power ground} {
    global_connect
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net    [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power : $ground}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
    if {[llength $errors]} {
        utl::error FLW 43 "[llength $errors] supply pins unconnected, first:\n[join [lrange $errors 0 9] \n]"
    }
    foreach net [list $power $ground] {
        check_power_grid -net $net -dont_require_terminals
    }
    puts "check: supplies connected"
}
