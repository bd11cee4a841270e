# =============================================================================
# kit.tcl
# Updated kit views for the ECO stages
# =============================================================================

if {![info exists ::env(KIT_UPDATE_DIR)]} {
  utl::error FLW 80 "KIT_UPDATE_DIR is not set"
}
set update_dir $::env(KIT_UPDATE_DIR)

set set_rc_tcl $update_dir/setRC.tcl
set rcx_rules  $update_dir/rcx_patterns.rules
foreach file [list $set_rc_tcl $rcx_rules $update_dir/banned_cells.tcl] {
  if {![file readable $file]} {
    utl::error FLW 81 "no updated kit file $file"
  }
}
source $update_dir/banned_cells.tcl

# The copies carry dont_use on the banned cells and are otherwise the kit's
# files, so a view without a copy holds no banned cell
set copies 0
foreach corner {SS TT FF} {
  set files {}
  foreach file $liberty($corner) {
    set copy $update_dir/lib/NLDM/[file tail $file]
    if {[file exists $copy]} {
      set file $copy
      incr copies
    }
    lappend files $file
  }
  set liberty($corner) $files
}
# The ECO's hold delay cell is the RVT BUFx2 (flow/eco/slice_eco.tcl), so
# the RVT buffer view is loaded beside the flow's LVT and SLVT views
foreach corner {SS TT FF} {
  set file $update_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  if {![file readable $file]} {
    utl::error FLW 88 "no updated Liberty copy $file"
  }
  lappend liberty($corner) $file
}
if {$copies == 0} {
  utl::error FLW 82 "no updated Liberty copy in $update_dir/lib/NLDM"
}
