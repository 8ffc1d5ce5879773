# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck
TOOL_COMMANDS := $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)
THREADS := 8

# SYNTHESIS
# $(call synthesize,TOP,OUT,SDC,RESETS,FILES,MACRO_LIBERTY,BLACK_BOXES)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" "$(6)" "$(7)" $(THREADS) $(5) > $(2)/synth.log 2>&1

# LAYOUT FLOW
# The stock flow runs on the layout tool and starts from our netlist. Its own synthesis outputs are named
# with -o so that make never redoes them, and the dont-use list goes on the command line because the
# platform overwrites it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PNR_SEED := 1

# The options that change a layout, which the stamps of the layout stages take in.
FLOW_OPTIONS = DONT_USE_CELLS="$(DONT_USE)" PNR_SEED=$(PNR_SEED)

# The stock flow's stages are run one at a time (-j1), because its goals are not safe side by side when our
# make runs with jobs.
# $(call flow,CONFIG,WORK,DESIGN,TARGETS)
flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(FLOW_OPTIONS) \
  -o $(abspath $(2))/results/asap7/$(3)/base/1_2_yosys.v \
  -o $(abspath $(2))/results/asap7/$(3)/base/1_2_yosys.sdc \
  $(4)

# $(call pnr_script,SCRIPT,LOG,ARGS): a script in the layout tool, with ARGS in the environment
pnr_script = env $(3) $(PNR_EXE) -exit -threads $(THREADS) -no_splash $(1) > $(2) 2>&1

# $(call flow_script,CONFIG,WORK,SCRIPT,LOG,ARGS): a script in the layout tool with the flow's libraries and corners
flow_script = env $(5) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) run > $(4) 2>&1

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED): four-state simulation; exits 1 on $$error or a failed assertion
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS): a netlist from unknown, with the cells' timing off
simulate_netlist = $(call simulate,$(1),$(2),1) -nospecify $(3)

# EQUIVALENCE
# $(call equiv,TOP,DATABASE,STAGES,WORK,FILES): a stage's netlist against the RTL, scan_en held at 0
equiv = tclsh tools/equiv.tcl $(1) $(2) $(3) $(4) $(5)
