# =============================================================================
# outline.tcl
# Notched outline of the top from the slice size
# =============================================================================

# Two slices with margins and a channel across each half, and three slice
# rows with channels under the release strip. The rectangle is held at 2:1
# with its lower-left quarter notched. The height is a multiple of 4.32 um,
# so that the notch's inner corner falls on the row, site and M3 to M5 track
# grids. Returns die width and height, then notch width and height, in um.
proc top_outline {slice_width slice_height} {
    set half_width   [expr {2 * $::margin + 2 * $slice_width + $::channel_width}]
    set stack_height [expr {$::margin + 3 * $slice_height + 2 * $::channel_width + $::release_strip}]
    set die_height   [expr {4.32 * ceil(max($half_width, $stack_height) / 4.32 - 1e-9)}]
    set die_height   [expr {round($die_height * 1000) / 1000.0}]
    return [list [expr {2 * $die_height}] $die_height $die_height [expr {$die_height / 2}]]
}
