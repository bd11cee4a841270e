# =============================================================================
# route.tcl
# Procedures of the ECO stages: wire removal, detailed route, fillers
# =============================================================================

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 86 "no net $name to reroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every signal and clock net with wires, for a route of the whole level
proc routed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A pin among wires from an earlier session can have no access point
# (DRT-1231). Its net loses its wires too, and the router starts again.
proc route_with_retries {report tag {iterations 16}} {
  global signal_layers clock_layers
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set attempts 10
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == $attempts} {
      utl::error FLW 87 "detailed route of the ECO failed: $message"
    }
    set names {}
    foreach {- pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      set net  [[$inst findITerm [file tail $pin]] getNet]
      lappend names [$net getName]
    }
    puts "$tag: attempt $attempt stopped on [llength $names] pins without access, rerouting their nets"
    destroy_wires [lsort -unique $names]
  }
  set violations [detailed_route_num_drvs]
  puts "$tag: $violations violations after detailed routing, listed in $report"
}

# Every implant in the rows needs fillers of its own flavor
proc place_fillers {} {
  global filler_cells
  set fillers {}
  foreach cell $filler_cells {
    foreach flavor {L SL R} {
      lappend fillers [regsub {_L$} $cell "_$flavor"]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
