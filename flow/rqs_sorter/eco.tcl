source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] partition_timing.tcl]
if {$::env(HOLD_OUTPUT_BUDGETS)} { hold_output_budgets [view_insertion slow] }

# TIMING ON EXTRACTED WIRES
# The routed wires read worse than the global route's estimate: hold between registers on different gated
# branches by a few ps, and the east end's paths from the landing lanes across both SRAMs to the dispatch
# queue by over 100 ps, with weak gates on long detours. The routed layout is therefore repaired once more on
# its own extraction. It keeps every round that gains, because the first rounds on those paths gain little;
# with the default rule it stopped at -133 ps. The fillers go first and come back after, so that the repair
# has rows to place in.
remove_fillers
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -all_gains -rounds 6 -more_rounds \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# FIGURES
# Without -for_timing the extraction is not handed to the timer, which then reads the routed nets as bare pins.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
check_antennas
if {![design_is_routed]} { error "the layout has unrouted nets after the repair" }

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
