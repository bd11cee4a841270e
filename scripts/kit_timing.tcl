# =============================================================================
# kit_timing.tcl
# Slice timing loss from the kit's wire capacitance update
# =============================================================================

foreach name {KIT_DB KIT_UPDATE_DIR KIT_REPORT_DIR KIT_RULES SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set database   $::env(KIT_DB)
set update_dir $::env(KIT_UPDATE_DIR)
set report_dir $::env(KIT_REPORT_DIR)
set rules      $::env(KIT_RULES)
if {$rules ni {original updated}} {
  puts "FAIL setup: KIT_RULES is $rules, not original or updated"
  exit 2
}
file mkdir $report_dir
foreach file [list $database $update_dir/rcx_patterns.rules $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL setup: no file $file"
    exit 2
  }
}

source flow/common/openroad.tcl

# -----------------------------------------------------------------------------
# Views, with the updated Liberty copies in place of the kit's
# -----------------------------------------------------------------------------
# dont_use is the only change in the copies, so both passes read them and
# differ in the extraction rules alone
set copies 0
foreach corner {SS FF} {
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
if {$copies == 0} {
  puts "FAIL setup: no updated Liberty copy in $update_dir/lib/NLDM"
  exit 2
}

read_db $database
read_timing_views {SS FF}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "FAIL setup: $database has no detailed routes to extract"
  exit 2
}

# -----------------------------------------------------------------------------
# Parasitics and constraints, as in the slice's final stage
# -----------------------------------------------------------------------------
# One session a rule set, because the SDC sets the port delays from the
# extracted clock arrivals when it is read, and it can be read only once.
if {$rules eq "updated"} {
  set rcx_rules $update_dir/rcx_patterns.rules
}
puts "kit_timing: $database, $rules rules $rcx_rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/$rules.spef
read_spef -corner SS $report_dir/$rules.spef
read_spef -corner FF $report_dir/$rules.spef

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set ss [sta::find_scene SS]
set ff [sta::find_scene FF]
set figures [dict create \
  setup_wns_ps [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  setup_tns_ps [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
  hold_wns_ps  [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

set stream [open $report_dir/$rules.txt w]
dict for {name value} $figures {
  puts $stream [format "%-14s %12.1f" $name $value]
}
close $stream

report_checks -path_delay max -corner SS -group_path_count 10 -format end
report_checks -path_delay min -corner FF -group_path_count 10 -format end

# -----------------------------------------------------------------------------
# Difference to the original rules
# -----------------------------------------------------------------------------
if {$rules eq "original"} {
  puts "kit_timing: original figures written to $report_dir/original.txt"
  exit 0
}
if {![file readable $report_dir/original.txt]} {
  puts "FAIL setup: no $report_dir/original.txt from a run with the original rules"
  exit 2
}
set stream [open $report_dir/original.txt]
set original {}
foreach line [split [string trim [read $stream]] \n] {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name value] || ![string is double $value]} {
    puts "FAIL setup: $report_dir/original.txt line unparsed: $line"
    exit 2
  }
  dict set original $name $value
}
close $stream

set lines [list "Slice timing with the kit's wire capacitance update" "database $database" "" \
  [format "%-14s %12s %12s %12s" figure original updated change]]
dict for {name value} $figures {
  if {![dict exists $original $name]} {
    puts "FAIL setup: $report_dir/original.txt has no $name"
    exit 2
  }
  set before [dict get $original $name]
  lappend lines [format "%-14s %12.1f %12.1f %12.1f" $name $before $value [expr {$value - $before}]]
}
set stream [open $report_dir/kit_timing.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
