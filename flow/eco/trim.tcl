# =============================================================================
# trim.tcl
# The slice's setup trim on the ECO database, with the updated kit's views
# =============================================================================
# flow/slice/trim.tcl reads the kit's own Liberty, which has no RVT buffer
# and no dont_use on the banned cells. This runs that script unchanged, with
# flow/eco/kit.tcl sourced right after the slice's reports, so that its
# timing views are the updated copies and the RVT buffer view.
rename source eco_source
proc source {args} {
  set result [uplevel 1 [list eco_source {*}$args]]
  if {[lindex $args end] eq "flow/slice/reports.tcl"} {
    uplevel #0 {eco_source flow/eco/kit.tcl}
  }
  return $result
}
eco_source flow/slice/trim.tcl
