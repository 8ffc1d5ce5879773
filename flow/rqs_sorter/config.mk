export DESIGN_NAME = rqs_sorter
export DESIGN_NICKNAME = rqs_sorter
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
# The netlist comes from our own synthesis step, with the partitions as black boxes, so the flow starts at
# the floorplan.
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/rqs_sorter/synth/rqs_sorter.v
export SDC_FILE = $(ROOT_DIR)/constraints/rqs_sorter.sdc

# LIBRARIES AND CORNERS
# The partition enters as its LEF abstract and one Liberty view a corner.
VIEW_DIR ?= $(ROOT_DIR)/build/rqs_sorter/views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(VIEW_DIR)/rqs_bank.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(VIEW_DIR)/rqs_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(VIEW_DIR)/rqs_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(VIEW_DIR)/rqs_bank_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS ?= $(ROOT_DIR)/build/rqs_bank/views/rqs_bank.gds

# FLOORPLAN
# The outline follows from the partition's size (outline.tcl). Die and core are one, as in the partition.
DIE_SIZE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(VIEW_DIR)/rqs_bank.lef)
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)
# The die that this gives for the 88.02 um partition, which the floorplan check holds.
export DIE_OUTLINE ?= 458.298 113.670
export POST_FLOORPLAN_TCL = $(ROOT_DIR)/flow/rqs_bank/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The rows already stop short of the macros, and a placement halo would take most of the south channel.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The landing queues pack tightly beside u_bank3. At a lower target the spreading pushed weakly tied parts of
# them across the die into the empty west end.
export PLACE_DENSITY = 0.80
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/east_return.tcl

# CLOCK TREE
# The spine in the south channel is built by clock_spine.tcl; the tree builder then works only below its taps.
# Port budgets follow the tree, so the flow's own repair after the tree is skipped and cts.tcl repairs after
# reading the constraints again.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CONSTRAINTS = $(SDC_FILE)
# Repair holds each partition output that only top cells load to its budget outside the partition
# (partition_timing.tcl).
export HOLD_OUTPUT_BUDGETS = 1
export BANK_VIEW_DIR = $(VIEW_DIR)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# M8 and M9 carry the mesh but have no resistance in the platform, which stops the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# ECO ON THE ROUTED LAYOUT
export ECO_HOLD_MARGIN = 5
