include = ["signoff/rqs_sorter.limits.toml", "signoff/rqs_sorter_common.toml", "signoff/rqs_sorter_128_buckets.toml"]
name = "rqs_sorter-eco2"
design = "build/rqs_bank_eco2/src/design.json"

# The top is timed by the 1.2 partition's Liberty views on sign-off's extraction.
[vars]
top_build = "rqs_sorter_eco2"
bank_build = "rqs_bank_eco2"
bank_libs = "rqs_bank_eco2/signoff_views"

[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]

# RELEASE 1.2
# Release 1.1's final top layout with the 1.2 partition in all four placements. The top's DEF and netlist are
# copies of 1.1's, and only the merged GDS is built again.
[files]
synth = "build/rqs_sorter_eco/synth/rqs_sorter.v"
def = "build/rqs_sorter_eco2/final.def"
gds = "build/rqs_sorter_eco2/final.gds"

# FROZEN 1.1 LAYOUT
# Every top cell, connection and wire stays as in 1.1. The start is 1.1's final database as the flow's final stage
# wrote it; the DEF above is the same database as make writes it for sign-off, which refuses one file as both.
[frozen]
start = "build/rqs_sorter_eco/flow/results/asap7/rqs_sorter/base/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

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
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
