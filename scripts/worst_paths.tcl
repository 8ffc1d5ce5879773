# Worst setup paths at the slow corner, one per endpoint, each with the unit it starts and ends in and a cause.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
# The source constraints in the functional mode, so that scan_en and scan_mode are held low. Behind a built tree
# the port delays count from the mean clock arrival, which the written SDC has lost.
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(REPORT_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_CONSTRAINTS)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef -corner slow $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 20}]
set block [ord::get_db_block]

# UNIT OF A PIN
# The first level of hierarchy, and inside a partition seen from the top, the partition and its unit. The
# netlist is flat, so a unit is the name's first part before a dot.
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} { return port }
  set unit [lindex [split [lindex $parts 0] .] 0]
  if {[string match u_bank* $unit]} {
    if {[llength $parts] == 2} { return "$unit pin" }
    append unit /[lindex [split [lindex $parts 1] .] 0]
  }
  return $unit
}

proc macro_master {name} {
  set inst [[ord::get_db_block] findInst [join [lrange [split $name /] 0 end-1] /]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return "" }
  return [[$inst getMaster] getName]
}

# CAUSE
proc cause_of {start end through} {
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {[string match fake* [macro_master $start]]} { return "SRAM read" }
  if {[string match "u_bank* pin" $start_unit] || [string match "u_bank* pin" $end_unit]} { return "partition boundary" }
  if {$start_unit eq "port" || $end_unit eq "port"} { return "port path" }
  if {[regexp {u_scan|u_evict} $start_unit] && [string match *u_issue* $end_unit]} { return "eviction arbiter scan to issue" }
  if {[lsearch -glob $through *u_stations*] >= 0} { return "stations and feedthroughs" }
  if {[lsearch -glob $through *crossbar*] >= 0 || [lsearch -glob $through *u_arbiter*] >= 0} { return crossbar }
  return "$start_unit to $end_unit"
}

# WORST PATHS
# Every path first, then the paths between registers and macros alone, which the port budgets don't decide.
proc report_worst {title paths} {
  puts "\n=== $title"
  puts [format "%4s %8s %6s  %-28s %-28s %s" rank slack cells "from" "to" cause]
  set rank 0
  foreach path $paths {
    incr rank
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set through {}
    foreach pin [[$path path] pins] { lappend through [get_full_name $pin] }
    set cells [expr {[llength $through] / 2}]
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    puts [format "%4d %8s %6d  %-28s %-28s %s" $rank $slack $cells [unit_of $start] [unit_of $end] \
      [cause_of $start $end $through]]
    puts "          $start -> $end"
  }
}

report_worst "worst setup paths at the slow corner" \
  [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -corner slow -sort_by_slack]
report_worst "worst setup paths between registers at the slow corner" \
  [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -corner slow -sort_by_slack]
