export DESIGN_NAME = rqs_bank
export DESIGN_NICKNAME = rqs_bank
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
# The netlist comes from our own synthesis step, so the flow starts at the floorplan.
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/rqs_bank/synth/rqs_bank.v
export SDC_FILE = $(ROOT_DIR)/constraints/rqs_bank.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# 1630 sites by 389 rows is 88.02 um by 105.03 um, the first outline. Die and core are one, so that the
# edge pins of abutting copies meet.
export CORE_SITES ?= 1630
export CORE_ROWS ?= 389
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(CORE_SITES) * 0.054 }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(CORE_ROWS) * 0.27 }')
export DIE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export CORE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export TARGET_UTILIZATION = 54
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
# The edge pins' M4 keep-out of the frozen 1.x layout (plan.tcl).
export PIN_KEEPOUT = ray_column

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_vias.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# A tree of BUFx12f from the clk pin, its skew held to the port registers' window of 30 ps around the mean.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_CONSTRAINTS = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# REPAIR
# Hold inside a partition reads a few ps worse in flat timing than alone, so repair keeps 8 ps in hand.
export HOLD_SLACK_MARGIN = 8

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_tree.tcl

# ECO ON THE ROUTED DATABASE
# Hold is repaired once more on extracted wires. The 5 ps in hand cover flat timing at the top, which reads
# hold inside a partition a few ps worse than alone.
export BANK_FLOW_DIR = $(FLOW_DIR)
export ECO_HOLD_MARGIN = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/after_tree.tcl
