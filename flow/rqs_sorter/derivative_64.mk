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
