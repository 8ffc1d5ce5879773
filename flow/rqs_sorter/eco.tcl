source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
# Hold between registers on different gated branches reads a few ps worse on extracted wires than on the
# global route's estimate, so the routed layout is repaired once more on its own extraction. The fillers go
# first and come back after, so that the repair has rows to place in.
remove_fillers
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args "-ext_model_file $::env(RCX_RULES)"
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# FIGURES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
check_antennas
if {![design_is_routed]} { error "the layout has unrouted nets after the repair" }

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
