include = ["signoff/rqs_sorter.limits.toml", "signoff/rqs_sorter_common.toml", "signoff/rqs_sorter_128_buckets.toml"]
name = "rqs_sorter-eco"
design = "build/rqs_sorter_eco/src/design.json"

[vars]
top_build = "rqs_sorter"
bank_build = "rqs_bank"
bank_libs = "rqs_sorter/views"

[[mode]]
name = "func"
sdc = ["constraints/rqs_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs_sorter.sdc"]

# RELEASE 1.1
# The reset values of THRESHOLD and AGE_LIMIT, taken into the 1.0 top by an ECO on its final database. The
# patched sources and their netlist are built by make from eco/.
[files]
synth = "build/rqs_sorter_eco/synth/rqs_sorter.v"
def = "build/rqs_sorter_eco/final.def"
gds = "build/rqs_sorter_eco/final.gds"

# FROZEN 1.0 LAYOUT
# The removed cells are the 1.0 gates that fed only the changed register inputs. The changed nets are
# routed with guides up to M5, but the detailed router may still put a via or a short piece on M6, so only M7,
# which crosses the partitions, and the supply layers M8 and M9 are held.
[frozen]
start = "build/rqs_sorter/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M7", "M8", "M9"]
except = ["_20283_", "_20285_", "_20287_", "_20289_", "_20291_", "_20293_", "_20297_", "_21435_", "_21436_",
          "_21438_", "_21439_", "_21440_", "_21441_", "_21443_"]
reason = "the 14 gates that fed only the 14 changed inputs of u_apb's and u_west's threshold and age limit registers in 1.0 are left without loads by the change and removed; every other 1.0 cell stays where it was"

# ECO BOUNDS
# From the cones (make eco-cones), before the layout run: 31 new gates and at most one hold buffer for each of
# the 14 changed register inputs, the 14 gates left without loads, and the 99 nets whose pins change plus one
# new net for each possible hold buffer.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 113
