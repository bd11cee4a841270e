# =============================================================================
# slice_views.tcl
# Abstract and timing models of the slice's ECO database
# =============================================================================
# Runs flow/top/slice_views.tcl unchanged, with flow/eco/kit.tcl sourced
# right after flow/common/openroad.tcl, so that the timing models use the
# updated kit's Liberty copies and the RVT buffer view of the ECO's hold
# cells. SLICE_BUILD and SLICE_VIEWS name the ECO's folders.
rename source eco_source
proc source {args} {
  set result [uplevel 1 [list eco_source {*}$args]]
  if {[lindex $args end] eq "flow/common/openroad.tcl"} {
    uplevel #0 {eco_source flow/eco/kit.tcl}
  }
  return $result
}
eco_source flow/top/slice_views.tcl
