include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(ROOT_DIR)/build/rqs_bank_900mhz/synth/rqs_bank.v
export CORE_PERIOD_PS = 1111
