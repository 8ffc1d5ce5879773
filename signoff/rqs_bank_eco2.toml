include = ["signoff/rqs_bank.limits.toml", "signoff/rqs_bank_common.toml", "signoff/rqs_bank_128_buckets.toml"]
name = "rqs_bank-eco2"
design = "build/rqs_bank_eco2/src/designs/rqs_bank.json"

[vars]
bank_build = "rqs_bank"

[[mode]]
name = "func"
sdc = ["constraints/rqs_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_bank.sdc"]

# Port budgets: 60% of the period outside the partition at every port, one set for all four placements.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# RELEASE 1.2
# The age scan stays on its set after the compare stage writes the bucket that it wants, and while another way
# is eligible after a mark; the request behind a conflict is compared again. Taken into rqs_bank's final
# database by a netlist edit. The patched sources and their netlist are built by make from eco2/.
[files]
synth = "build/rqs_bank_eco2/synth/rqs_bank.v"
def = "build/rqs_bank_eco2/final.def"
gds = "build/rqs_bank_eco2/final.gds"

# FROZEN FINAL LAYOUT
# The edit adds cells in free sites and routes only its own nets again, so every cell, the clock tree, the
# pins and the outline stay as they were. The detailed router may use any layer for the nets that it routes
# again, so no layer is held whole.
[frozen]
start = "build/rqs_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO BOUNDS
# From flow/rqs_bank_eco2/edit.tcl: ten new gates, none removed or resized, and the 23 nets that it names (ten
# new nets, the eleven old nets that the new gates read and the two that only lose a moved pin), plus one net
# beside each new gate that the router may take up to clear a spacing fault of the new wires.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 33
