# FLOORPLAN
# The row's height stays and the width shrinks to 54% on the final layout. The outline's derivation is in the plan.
export CORE_SITES = 1340
export CORE_ROWS = 389

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST AND MACROS
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/rqs_bank_64/synth/rqs_bank.v
MACRO_NAMES = fakeregfile_32x46 fakeregfile_64x64

# EDGE PINS
# M4 pin slots are given up beside every macro column that meets an edge.
export PIN_KEEPOUT = edge_columns
