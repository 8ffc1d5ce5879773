source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BANK_FLOW_DIR)/after_tree.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One extraction serves both corners, because the kit has one set of RC rules.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}
extract_both_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "\n=== before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -min_delay -max_delay -violators -digits 1

# CELLS BEFORE THE EDIT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# HOLD REPAIR ON THE ROUTED WIRES
# Repair before routing used global-route estimates, and a few ends that met there miss once extracted.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# WIRES OF CHANGED NETS
# Every net on a cell that is new, moved or resized loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE, FILLER CELLS AND SUPPLY
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "\n=== after the ECO"
extract_both_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -min_delay -max_delay -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
