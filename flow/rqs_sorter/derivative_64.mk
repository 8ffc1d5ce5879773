VIEW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/rqs_sorter_64/views)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST AND PARTITION
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/rqs_sorter_64/synth/rqs_sorter.v
export ADDITIONAL_GDS = $(ROOT_DIR)/build/rqs_bank_64/views/rqs_bank.gds
