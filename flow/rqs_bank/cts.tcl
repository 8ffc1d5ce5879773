# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree exists, so that the port delays count from the registers'
# mean clock arrival. The flow's own repair after the tree is skipped for that reason and runs here.
set ::clock_tree_built 1
read_sdc $::env(BANK_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
