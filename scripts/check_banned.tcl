# =============================================================================
# check_banned.tcl
# Instances of cells banned by the kit update
# =============================================================================

foreach name {CHECK_DB BANNED_LIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL setup: $name is not set to a readable file"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Banned list
# -----------------------------------------------------------------------------
set stream [open $::env(BANNED_LIST)]
set number 0
set classes {}
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> cell class]} {
    puts "FAIL setup: $::env(BANNED_LIST) line $number unparsed: $line"
    exit 2
  }
  set banned($cell) $class
  dict set classes $class 0
}
close $stream
if {![array size banned]} {
  puts "FAIL setup: $::env(BANNED_LIST) names no cell"
  exit 2
}

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: $::env(CHECK_DB) holds no block"
  exit 2
}

set found {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists banned($master)]} {
    dict incr classes $banned($master)
    lappend found "[$inst getName] $master"
  }
  incr total
}

puts "check_banned: $total instances in $::env(CHECK_DB), [array size banned] banned cells"
dict for {class count} $classes {
  puts [format "  %-20s %6d" $class $count]
}
if {[llength $found]} {
  puts "FAIL banned: [llength $found] instances of banned cells, the first of them:"
  foreach line [lrange $found 0 19] {
    puts "     $line"
  }
  exit 1
}
puts "PASS banned: no instance of a banned cell"
