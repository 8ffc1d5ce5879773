# PORT BUDGETS AFTER THE TREE
# The SDC that the flow writes between steps has lost the port delays' reference pins, so the constraints
# are read again and the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(BANK_CONSTRAINTS)
