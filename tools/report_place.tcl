source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
if {[info exists ::env(REPORT_TREE)]} {
  # Behind a built tree the port delays count from the mean clock arrival, which the written SDC has lost.
  set ::clock_tree_built 1
  read_sdc $::env(BANK_CONSTRAINTS)
}
if {[info exists ::env(REPORT_SPEF)]} {
  # The extraction is read for each corner; read once, the fast corner's hold came out a few ps off.
  foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }
} else {
  estimate_parasitics -placement
}
set figures [open $::env(REPORT_FIGURES) w]

# TIMING
puts "\n=== setup, every corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "\n=== hold, every corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "\n=== hold at $corner"
  report_check_types -min_delay -corner $corner -digits 1
}
puts $figures "setup_wns_ps [format %.1f [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "setup_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

puts "\n=== clock latency and skew"
foreach corner {slow fast} {
  puts "-- $corner"
  report_clock_latency -corner $corner -digits 1
}
report_clock_skew -digits 1

puts "\n=== worst setup endpoints"
report_checks -path_delay max -group_path_count 30 -format end -digits 1
puts "\n=== worst setup paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
puts "\n=== worst hold paths"
report_checks -path_delay min -group_path_count 5 -digits 1
puts "\n=== failing registers"
report_failing_paths -format tsv -max_count 40
puts "\n=== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# AREA, UTILIZATION AND FLAVOURS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set placed_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "utilization_pct [format %.1f [expr {100 * $placed_area / $core_area}]]"
puts $figures "cells [format %d $cells]"
puts $figures "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
report_design_area
close $figures
puts "\n=== figures"
puts [read [open $::env(REPORT_FIGURES)]]
