set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }
proc section {message start} {
  global failures
  if {$failures == $start} { pass $message }
}
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  join $shown ", "
}

# INPUTS
# A missing or unreadable input fails the check like any miss.
foreach name {CHECK_DB CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}
set constraints [list $::env(CHECK_SDC)]
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  if {![file readable $::env(CHECK_EXTRA_SDC)]} {
    puts "FAIL input CHECK_EXTRA_SDC is not readable"
    exit 1
  }
  lappend constraints $::env(CHECK_EXTRA_SDC)
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL the database can't be read: $message"
  exit 1
}
set block [ord::get_db_block]

# CONSTRAINTS
# The source SDC is read again on the placed netlist, scan ports included. A clean read prints nothing, so
# every line it prints is a miss. A pattern that matches nothing only warns, and its command is dropped.
set start $failures
foreach file $constraints {
  set said ""
  set error [catch {with_output_to_variable said { read_sdc $file }} message]
  if {$error} { fail "$file can't be read: $message" }
  foreach line [split [string trim $said] "\n"] {
    if {[string trim $line] ne ""} { fail "$file: [string trim $line]" }
  }
}
section "the constraints read without a warning on the placed netlist" $start

# TIMING CHECKS
# Every finding of check_setup is a miss. Its report has a header line for each finding, with the names
# indented below it, and any other line fails as unread. The timing graph is built first, outside the report,
# because the kit's fast libraries lack a few arcs of the slow ones and warn of it (STA-1122) while it is.
set start $failures
report_worst_slack -max
set said ""
if {[catch {with_output_to_variable said { check_setup -verbose }} message]} {
  fail "check_setup did not run: $message"
} else {
  set finding ""
  set names {}
  foreach line [concat [split $said "\n"] {{}}] {
    if {[regexp {^\s+(\S.*)$} $line -> name] && $finding ne ""} {
      lappend names [string trim $name]
      continue
    }
    if {$finding ne ""} {
      fail "$finding: [some $names]"
      set finding ""
      set names {}
    }
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
      set finding "$count $what"
    } else {
      fail "check_setup said what the check can't read: $line"
    }
  }
}
section "no unconstrained endpoint, unclocked register, loop or port without a delay" $start

# LEGAL PLACEMENT
set start $failures
set report [file rootname $::env(CHECK_DB)].placement.rpt
if {[catch {check_placement -verbose -report_file_name $report} message]} {
  fail "check_placement found illegal cells ($message); see $report"
}
section "check_placement finds every cell legal" $start

# MACROS
# Rows give the grid. A macro starts on a row, and one of its sides lies on the site grid, so that the
# rows beside it end on a whole site. The east ray column lies on it by its east side, which is flush with
# the core edge.
set start $failures
set rows [$block getRows]
if {![llength $rows]} {
  fail "the database has no rows"
  set rows {}
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $macros]} { fail "the database has no macros" }
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [lindex [[lindex $rows 0] getOrigin] 0]
  set origin_y [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "$name is not placed" }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail "$name is off the manufacturing grid" }
  if {[llength $rows]} {
    if {([$box yMin] - $origin_y) % $row_height} { fail "$name at y [$box yMin] is off the row grid" }
    if {([$box xMin] - $origin_x) % $site_width && ([$box xMax] - $origin_x) % $site_width} {
      fail "$name at x [$box xMin] is off the site grid on both sides"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
section "[llength $macros] macros placed on the grid, inside the core and apart" $start

# SUPPLY PINS
# Each power pin is on a power net and each ground pin on a ground net.
set start $failures
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {!$supply_pins} { fail "the database has no supply pins" }
if {[llength $loose]} { fail "[llength $loose] supply pins are on no net of their type: [some $loose]" }
section "all $supply_pins supply pins on their supply nets" $start

if {$failures} {
  puts "CHECK FAILED: $failures misses"
  exit 1
}
puts "CHECK PASSED"
