VIEW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/rqs_sorter_64/views)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST AND PARTITION
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/rqs_sorter_64/synth/rqs_sorter.v
export ADDITIONAL_GDS = $(ROOT_DIR)/build/rqs_bank_64/views/rqs_bank.gds

# POWER GRID
# The partitions step by 77.76 um, which moves the gaps against the 5.4 um M5 pitch by 2.16 um each time, so
# the four gaps take four phases. At an offset of 4.0 um every gap's pair of M5 straps stands at least 0.91 um
# from both partition edges, the most that one offset gives (4.3 um would leave 0.63 um in the third gap).
export M5_STRAP_OFFSET = 4.0
# At the 1.x offset of 2.0 um an M7 strap straddled the west edge of u_bank2 and the east edge of u_bank3, and
# the grid's M6 to M7 vias there left 163 violations beside the edge pins' wires on M4 and M6. Against the
# 10.8 um M7 pitch the eight partition edges stand at phases 1.08 or 2.16 um apart; at 3.656 um the pair
# (1.44 um wide) sits in the middle of a 2.16 um space, 0.36 um from the nearest edge.
export M7_STRAP_OFFSET = 3.656

# OUTLINE
# The die that outline.tcl gives for the 72.36 um partition, which the floorplan check holds.
export DIE_OUTLINE = 395.982 113.670
