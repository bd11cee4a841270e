# =============================================================================
# slice_views.tcl
# Abstract and timing model of the slice for the top
# =============================================================================

source flow/common/openroad.tcl

set views       $::env(SLICE_VIEWS)
set slice_build $::env(SLICE_BUILD)
file mkdir $views

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The M5 straps become supply pins once the slice has its grid, so the
# abstract is taken from the grid database when there is one. The route
# view for the top's global routes is written beside it.
if {$::env(VIEW) eq "lef"} {
    set source $slice_build/final.odb
    if {![file exists $source]} {
        set source $slice_build/pdn.odb
    }
    if {![file exists $source]} {
        set source $slice_build/floorplan.odb
    }
    read_db $source
    write_abstract_lef -bloat_occupied_layers $views/wcb_slice.lef
    puts "abstract of wcb_slice from $source"

    source flow/top/route_view.tcl
    write_route_view $views/wcb_slice.lef $views
    exit
}

# -----------------------------------------------------------------------------
# Timing model, one corner a session
# -----------------------------------------------------------------------------
# With several corners loaded, every view would get the slow clock-to-output.
# The SDC is read without set_driving_cell, because write_timing_model would
# count the clock port's driver into every arc.
set corner $::env(VIEW_CORNER)
set routed [file exists $slice_build/final.odb]

# SLICE_VIEW_STAGE=grt_ff takes the models from the slice's tree repaired on
# global routes, so that the top's tree can start before the slice is
# routed. Its clock arcs come from global-route parasitics (an estimate).
set stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : ""}]
if {$stage ne ""} {
    set routed 0
    read_db $slice_build/$stage.odb
} elseif {$routed} {
    read_db $slice_build/final.odb
} else {
    read_db $slice_build/place.odb
}
read_timing_views [list $corner]
set_cell_choices
set_layer_parasitics {M2 M5} {M4 M5}

set source_sdc flow/sdc/wcb_slice.func.sdc
set model_sdc  $views/wcb_slice.model.sdc
set input  [open $source_sdc]
set output [open $model_sdc w]
puts $output "# Run-time copy of $source_sdc without set_driving_cell"
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $output $line
}
close $input
close $output

set ::clock_tree_built [expr {$routed || $stage ne ""}]
read_constraints $model_sdc

set model $views/wcb_slice_$corner.lib
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $slice_build/final_$corner.spef
    write_timing_model -library_name wcb_slice_$corner -cell_name wcb_slice $model
    puts "timing model of wcb_slice at $corner from the routed slice"
    exit
}

if {$stage ne ""} {
    source flow/slice/settings.tcl
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -allow_congestion
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    write_timing_model -library_name wcb_slice_$corner -cell_name wcb_slice $model
    puts "timing model of wcb_slice at $corner from $stage, on global routes"
    exit
}

estimate_parasitics -placement
write_timing_model -library_name wcb_slice_$corner -cell_name wcb_slice $model

# The placed slice has no clock tree yet, so its clock-tree-path arcs come
# from clock gates that drive their flops unbuffered (about 1.4 ns at SS).
# The top, timed with ideal clocks before its own tree, takes that insertion
# off every output arc. The arcs are set to zero, which makes the model's
# clock ideal like the top's, until the views come from the slice's tree.
set channel [open $model]
set text [read $channel]
close $channel
set pattern {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set zeroed [regsub -all $pattern $text {\10.00000\20.00000} text]
if {$zeroed != 2} {
    error "expected two clock-tree-path arcs in $model, found $zeroed"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
