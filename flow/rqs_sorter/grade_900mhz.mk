VIEW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/rqs_sorter_900mhz/views)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/rqs_sorter_900mhz/synth/rqs_sorter.v
export ADDITIONAL_GDS = $(ROOT_DIR)/build/rqs_bank_900mhz/views/rqs_bank.gds
export CORE_PERIOD_PS = 1111

# PLACEMENT
# The east end's logic is held east for global placement (east_region.tcl), so east_return.tcl, which moved it
# back afterwards, is not needed. The reset distribution registers are placed beside their synchronizer.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/east_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
# Timing-driven placement inserts buffers while it places, and they join no group, so on the east end's nets
# they were spread outside the region, up to the west end. Timing is repaired after the tree (cts.tcl).
export GPL_TIMING_DRIVEN = 0

# REPAIR
# The grade's placement keeps the landing registers beside u_bank3, and its worst output share outside a
# partition was 548 ps of its 667 without the budget limits. With them the layout's own worst setup slack
# fell from +25.9 to +16.6 ps and the flat one on its extraction was +6.0 ps, on the west end's input paths,
# so the grade repairs without them.
export HOLD_OUTPUT_BUDGETS = 0
