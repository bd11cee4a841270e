# =============================================================================
# trim.tcl
# Top setup and hold trim by threshold-voltage swaps
# =============================================================================

set build $::env(TOP_BUILD)

# The final database keeps the router's patches only in a session without
# extraction, so the parasitics are read back from the final stage. Cells of
# one cell type share their outline and pins across flavors, so a swap
# changes no wire and leaves the parasitics valid.
read_db $build/final.odb
source flow/top/views.tcl
source flow/top/reports.tcl

# RVT views of the logic, for the hold swaps alone (the views already hold
# the RVT buffers)
foreach corner $top_corners {
    foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_211120.lib.gz
    }
}
set_cell_choices

foreach corner $top_corners {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints flow/sdc/wcb_top.func.sdc
set_propagated_clock [all_clocks]

report_top "routed, extracted, before the trim"

# =============================================================================
# Swaps
# =============================================================================
# The fix stage repairs on the route stage's extraction and then routes every
# net again, and its own extraction left a few endpoints short at each corner
# (trial 38f: setup -57.3 ps on 43 endpoints, hold -18.7 ps on one scan
# input). A cell on the worst path to an endpoint within the setup margin
# goes one flavor faster when the hold slack at its pins covers what the
# swap can take, and a cell on a path that misses hold goes one flavor slower
# when the setup slack at its pins allows. Flops, clock gates and the clock
# tree keep their flavor.
set db [ord::get_db]
set trim_setup_margin 10
set trim_hold_slack   30
set trim_setup_slack  60

proc trim_master {inst direction} {
    global db
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP|TIE)} $base]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set master [$db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    return [expr {$master eq "NULL" ? "" : $master}]
}

proc path_cells {ends} {
    set cells {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

proc pins_slack {inst kind} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_ps {kind} {
    return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

set swapped [dict create faster 0 slower 0]
foreach round {1 2 3 4 5 6} {
    # Each search frees the paths of the one before
    set late       [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $trim_setup_margin]
    set late_count [llength $late]
    set late_cells [path_cells $late]
    set early       [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0]
    set early_count [llength $early]
    set early_cells [path_cells $early]
    set swaps [dict create]
    foreach inst $late_cells {
        set master [trim_master $inst faster]
        if {$master ne "" && [pins_slack $inst slack_min] >= $trim_hold_slack} {
            dict set swaps $inst [list $master faster]
        }
    }
    foreach inst $early_cells {
        set master [trim_master $inst slower]
        if {$master ne "" && [pins_slack $inst slack_max] >= $trim_setup_slack} {
            dict set swaps $inst [list $master slower]
        }
    }
    dict for {inst swap} $swaps {
        lassign $swap master direction
        $inst swapMaster $master
        dict incr swapped $direction
    }
    puts [format "trim round %d: %d late and %d early endpoints, %d swaps, setup %.1f ps, hold %.1f ps" \
        $round $late_count $early_count [dict size $swaps] [worst_ps max] [worst_ps min]]
    if {[dict size $swaps] == 0} {
        break
    }
}
puts "trim: [dict get $swapped faster] cells one flavor faster, [dict get $swapped slower] one flavor slower"

report_top "routed, extracted, trimmed"

write_db      $build/final.odb
write_verilog $build/final.v
write_def     $build/final.def
