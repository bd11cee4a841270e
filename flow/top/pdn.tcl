# =============================================================================
# pdn.tcl
# Power grid of the top, rails to the M9 mesh
# =============================================================================

set build $::env(TOP_BUILD)

read_db $build/floorplan.odb
source flow/top/setup.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell areas and the M8/M9 mesh
# -----------------------------------------------------------------------------
# M9 straps stand 10 um apart per net, VSS 5 um right of VDD, so that every
# 16 um bump footprint covers two straps of its own net. M8 runs at the same
# pitch across the slices' M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
# The offset counts from the core's corner to the first strap's centre, so
# VDD straps are centred on multiples of 10 um from the die's corner.
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -starts_with POWER \
        -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
        -offset [expr {$mesh_pitch - $core_inset}]
}

# Cut pitches keep pdngen's via arrays inside the V5 to V8 spacing rules.
# A stack from M5 to M8 lands on M6 with a pad as tall as its rows of cuts,
# and the deck allows M6 at most 0.64 um across its direction (M6.W.2). The
# full 1.6 um strap gave 1.536 um pads, 457 markers in run 38's sign-off;
# seven rows give 0.52 um. The flow's drop on run 39's placement went from
# 3.01% to 3.04% on VDD (estimate).
set core_via_rows 7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $core_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Via stacks from the M8 straps down to each slice's M5 supply straps. Full
# stacks filled the 1.6 um width of every M8 strap, so their M6 landings
# took 27.6 of the 91.8 um height of a slice from the horizontal routes
# across it, and M6 over the slices held most of the global route's
# overflow. Two rows of cuts a stack leave 450 stacks a rail in each slice.
# The grid has no halo around the slices. With the rows' halo of 0.54 um
# there as well, the lower channel's VSS M5 straps in top run 30 began at
# y = 101.50 um, above its lowest VSS rail (y = 100.98 um), which was then
# fed only at the channel's ends: the run's worst VSS drop (4.73%, flow
# estimate) lay on that rail. Without the halo the straps reach it.
define_pdn_grid -name slices -macro -cells wcb_slice -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $slice_via_rows

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
source flow/top/checks.tcl
check_bump_supplies VDD VSS

write_db $build/pdn.odb
