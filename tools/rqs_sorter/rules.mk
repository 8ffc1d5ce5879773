# TOP LEVEL
# Included by the Makefile after the partition's rules, whose stamps, FORCE and hand-off views it uses.
TOP := build/rqs_sorter
TOP_WORK := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/rqs_sorter/base
TOP_CONFIG := flow/rqs_sorter/config.mk
TOP_SDC := constraints/rqs_sorter.sdc
TOP_VIEWS := $(TOP)/views
TOP_BANK_INSIDE := $(wildcard rtl/rqs_bank_*.sv) rtl/rqs_ram_tag.sv rtl/rqs_ram_ray.sv
TOP_RTL := rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv $(TOP_BANK_INSIDE),$(sort $(wildcard rtl/*.sv)))
TOP_LATER_FILES := flow/rqs_sorter/clock_spine.tcl flow/rqs_sorter/cts.tcl flow/rqs_sorter/final.tcl \
                   flow/rqs_sorter/image.tcl flow/rqs_sorter/eco.tcl flow/rqs_sorter/bumps.tcl flow/rqs_sorter/open_pins.tcl
TOP_FLOW_FILES := $(TOP_CONFIG) $(filter-out $(TOP_LATER_FILES),$(wildcard flow/rqs_sorter/*.tcl)) \
                  flow/rqs_bank/scan_swap.tcl tools/flow.mk
TOP_CTS_FILES := $(TOP_CONFIG) flow/rqs_sorter/clock_spine.tcl flow/rqs_sorter/cts.tcl flow/rqs_sorter/plan.tcl \
                 flow/rqs_sorter/outline.tcl tools/flow.mk
TOP_ROUTE_FILES := $(TOP_CONFIG) tools/flow.mk
TOP_ECO_FILES := $(TOP_CONFIG) flow/rqs_sorter/eco.tcl $(TOP_SDC) tools/flow.mk
TOP_FINAL_FILES := $(TOP_CONFIG) flow/rqs_sorter/final.tcl tools/flow.mk $(BANK_VIEWS)/rqs_bank.gds
TOP_VIEW_FILES := $(TOP_VIEWS)/rqs_bank.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/rqs_bank_$(corner).lib)
TOP_TARGETS := $(TOP)/placed.odb $(TOP)/placed.figures $(TOP)/synth/rqs_sorter.v $(TOP_VIEWS)/rqs_bank.lef \
               $(TOP)/grid.odb $(TOP)/early.log $(TOP)/placed.def $(TOP)/cts.odb $(TOP)/grt.odb $(TOP)/routed.odb \
               $(TOP)/final.odb $(TOP)/final.def $(TOP)/eco.odb $(TOP)/bumps.toml

.PHONY: top top-views top-synth top-floorplan top-place top-report top-early top-cts top-grt top-route top-eco \
        top-final
all: top
top: top-final top-report top-early

# The top runs on four threads; private keeps the setting off the partition's stages that it waits for.
$(TOP_TARGETS): private THREADS := 4

# PARTITION VIEWS
# The partition's hand-off views, with its abstract opened at the south pins, which the abstract covers.
$(TOP)/views.stamp: $(filter %.lef %.lib,$(BANK_VIEW_FILES)) flow/rqs_sorter/open_pins.tcl FORCE
	$(call stamp)

$(TOP_VIEWS)/rqs_bank.lef: $(TOP)/views.stamp
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	tclsh flow/rqs_sorter/open_pins.tcl $(BANK_VIEWS)/rqs_bank.lef $@.new > $(TOP_VIEWS)/open_pins.log 2>&1 || { cat $(TOP_VIEWS)/open_pins.log; exit 1; }
	for corner in slow typical fast; do cp $(BANK_VIEWS)/rqs_bank_$$corner.lib $(TOP_VIEWS)/; done
	mv $@.new $@

$(filter-out %.lef,$(TOP_VIEW_FILES)): $(TOP_VIEWS)/rqs_bank.lef ;

top-views: $(TOP_VIEWS)/rqs_bank.lef

# SYNTHESIS
# The partitions are black boxes, timed by their slow view.
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS)/rqs_bank_slow.lib tools/rqs_sorter/synth.tcl FORCE
	$(call stamp)

$(TOP)/synth/rqs_sorter.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(SYNTH_EXE) tools/rqs_sorter/synth.tcl $(TOP)/synth $(TOP_SDC) $(TOP_VIEWS)/rqs_bank_slow.lib $(TOP_RTL) \
	  > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }

top-synth: $(TOP)/synth/rqs_sorter.v

# FLOORPLAN, GRID AND SCAN SWAP
$(TOP)/floorplan.stamp: $(TOP)/synth/rqs_sorter.v $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW_FILES) FORCE
	$(call stamp)

$(TOP)/grid.odb: $(TOP)/floorplan.stamp
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/rqs_sorter.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-1_synth do-floorplan) > $(TOP)/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_4_floorplan_pdn.odb $@

top-floorplan: $(TOP)/grid.odb

# PLACEMENT AND SCAN STITCH
$(TOP)/place.stamp: $(TOP)/grid.odb $(TOP_FLOW_FILES) FORCE
	$(call stamp)

$(TOP)/placed.odb: $(TOP)/place.stamp
	rm -f $(TOP_RESULTS)/3_*
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-place) > $(TOP)/place.log 2>&1 \
	  || { tail -20 $(TOP)/place.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/placed.sdc
	cp $(TOP_RESULTS)/3_5_place_dp.odb $@

$(TOP)/%.def: $(TOP)/%.odb
	$(call pnr_script,tools/stage_views.tcl,$@.log,STAGE_DB=$< STAGE_DEF=$@)

top-place: $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/placed.png

$(TOP)/placed.png: $(TOP)/placed.def flow/rqs_sorter/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) VIEW_DIR=$(TOP_VIEWS) \
	  openroad -exit -no_splash flow/rqs_sorter/image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# CLOCK TREE
# Each later stage starts from the saved database of the one before, copied back into the flow's results.
$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_CTS_FILES) $(TOP_VIEW_FILES) FORCE
	$(call stamp)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_RESULTS)/route.guide
	cp $(TOP)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-cts) > $(TOP)/cts.log 2>&1 \
	  || { tail -30 $(TOP)/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP)/cts.sdc: $(TOP)/cts.odb ;

top-cts: $(TOP)/cts.odb

# GLOBAL ROUTE
$(TOP)/grt.stamp: $(TOP)/cts.odb $(TOP_ROUTE_FILES) FORCE
	$(call stamp)

$(TOP)/grt.odb: $(TOP)/grt.stamp
	rm -f $(TOP_RESULTS)/[56]_* $(TOP_RESULTS)/route.guide
	cp $(TOP)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-5_1_grt) > $(TOP)/grt.log 2>&1 \
	  || { tail -30 $(TOP)/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP)/grt.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP)/grt.guide
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP)/grt.sdc $(TOP)/grt.guide: $(TOP)/grt.odb ;

top-grt: $(TOP)/grt.odb

# DETAILED ROUTE AND FILLER CELLS
$(TOP)/route.stamp: $(TOP)/grt.odb $(TOP_ROUTE_FILES) FORCE
	$(call stamp)

$(TOP)/routed.odb: $(TOP)/route.stamp
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	cp $(TOP)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	cp $(TOP)/grt.guide $(TOP_RESULTS)/route.guide
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/routed.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP)/routed.sdc: $(TOP)/routed.odb ;

top-route: $(TOP)/routed.odb

# ECO ON THE ROUTED LAYOUT
# A scripted repair of the routed database on its own extraction, which mends what the global route's
# estimate left: hold between gated branches above all.
$(TOP)/eco.stamp: $(TOP)/routed.odb $(TOP_ECO_FILES) FORCE
	$(call stamp)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/6_*
	cp $(TOP)/routed.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),flow/rqs_sorter/eco.tcl,$(TOP)/eco.log)
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP)/eco.sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $@

$(TOP)/eco.sdc: $(TOP)/eco.odb ;

top-eco: $(TOP)/eco.odb

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The partitions' GDS is merged into the top's.
$(TOP)/final.stamp: $(TOP)/eco.odb $(TOP_FINAL_FILES) FORCE
	$(call stamp)

$(TOP)/final.odb: $(TOP)/final.stamp
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) \
	  > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final.sdc
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final.spef
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.gds $(TOP)/final.spef: $(TOP)/final.odb ;

top-final: $(TOP)/final.odb $(TOP)/final.def $(TOP)/routed.png

# ROUTED PICTURE
# Clock wires only, in 64 colours, small enough to keep with the run records.
$(TOP)/routed.png: $(TOP)/final.def flow/rqs_sorter/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@).full.png VIEW_DIR=$(TOP_VIEWS) IMAGE_RESOLUTION=0.2 \
	  IMAGE_CLOCK_ONLY=1 openroad -exit -no_splash flow/rqs_sorter/image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# PLACED TIMING AND FIGURES
$(TOP)/placed.figures: $(TOP)/placed.odb
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),tools/report_place.tcl,$(TOP)/placed.report, \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FIGURES=$(abspath $@))

top-report: $(TOP)/placed.figures

# EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
$(TOP)/early.stamp: $(TOP)/synth/rqs_sorter.v $(TOP_SDC) $(TOP_VIEW_FILES) signoff/rqs_sorter.toml \
                    signoff/rqs_sorter.limits.toml design.json FORCE
	$(call stamp)

$(TOP)/early.log: $(TOP)/early.stamp
	signoff run signoff/rqs_sorter.toml --early $(TOP)/synth/rqs_sorter.v --out build/signoff_early_top \
	  > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	mv $@.new $@

top-early: $(TOP)/early.log
	@tail -2 $<

# SUPPLY BUMPS
# The feed points in the sign-off configuration must be the ones that the final layout's straps give.
$(TOP)/bumps.toml: $(TOP)/final.odb flow/rqs_sorter/bumps.tcl
	$(call pnr_script,flow/rqs_sorter/bumps.tcl,$@.log,BUMP_DATABASE=$< BUMP_OUT=$@.new) || { tail -5 $@.log; exit 1; }
	mv $@.new $@

.PHONY: top-bumps
top-bumps: $(TOP)/bumps.toml
	@grep '^sources\.' signoff/rqs_sorter.toml | diff -q - $< > /dev/null || \
	  { echo "the power sources in signoff/rqs_sorter.toml differ from $<"; exit 1; }
	@grep '^bumps:' $<.log

# TOP FLOORPLAN CHECK
TOP_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: check-top-floorplan check-top-floorplan-bad
check-top-floorplan: $(TOP)/final.def $(TOP_VIEWS)/rqs_bank.lef
	python3 scripts/check_top_floorplan.py $< $(TOP_VIEWS)/rqs_bank.lef $(TOP_SRAM_LEF) $(TOP_CONFIG) \
	  > $(TOP)/check_floorplan.log 2>&1 || { cat $(TOP)/check_floorplan.log; exit 1; }
	@cat $(TOP)/check_floorplan.log

# The same check on a deliberately broken copy must fail, and name each fault.
check-top-floorplan-bad: $(TOP)/final.def $(TOP_VIEWS)/rqs_bank.lef
	python3 tests/cases/top_floorplan_bad/break.py $< $(TOP)/bad_floorplan.def
	! python3 scripts/check_top_floorplan.py $(TOP)/bad_floorplan.def $(TOP_VIEWS)/rqs_bank.lef $(TOP_SRAM_LEF) \
	  tests/cases/top_floorplan_bad/config.mk > $(TOP)/check_floorplan_bad.log 2>&1
	@while read -r line; do grep -qF -- "$$line" $(TOP)/check_floorplan_bad.log || \
	  { echo "check_top_floorplan missed: $$line"; exit 1; }; done < tests/cases/top_floorplan_bad/expected.txt
	@echo "check_top_floorplan fails on the broken copy as expected"

# SLVT SHARE OF BOTH LEVELS
# The top's netlist with the partition's four times over, counted by the partition's own check.
.PHONY: check-slvt-all
check-slvt-all: $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v
	cat $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v \
	  $(BANK_VIEWS)/rqs_bank.v > $(TOP)/all_levels.v
	python3 scripts/check_slvt.py $(TOP)/all_levels.v rqs_bank fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64

# SIMULATIONS OF THE ASSEMBLED NETLISTS
# The kit's cell models are written for one flavour; the other two are copies renamed at run time, without
# the shared primitives.
TOP_SIM := $(TOP)/sim
TOP_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
TOP_SIM_MODELS := models/fakeram_256x128.sv models/fakeregfile_32x46.sv models/fakeregfile_128x64.sv

$(TOP_SIM)/cells.v: $(TOP_CELL_MODELS)
	mkdir -p $(TOP_SIM)
	cat $^ > $@.new
	for flavour in L SL; do \
	  cat $^ | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.new; \
	done
	mv $@.new $@

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS): four states, from unknown, with the cells' timing off
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(3)

# $(call assembled,FILE_LIST,TOP_NETLIST,TESTBENCH)
assembled = printf '%s\n' +incdir+scripts $(TOP_SIM)/cells.v $(TOP_SIM_MODELS) $(BANK_VIEWS)/rqs_bank.v $(2) $(3) > $(1)

$(TOP_SIM)/chains.args: $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v scripts/scan_chains.py
	mkdir -p $(TOP_SIM)
	python3 scripts/scan_chains.py $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v > $@.new 2> $(TOP_SIM)/chains.log \
	  || { cat $(TOP_SIM)/chains.log; exit 1; }
	mv $@.new $@

.PHONY: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad
check-scan-shift: $(TOP_SIM)/cells.v $(TOP_SIM)/chains.args
	$(call assembled,$(TOP_SIM)/scan.f,$(TOP)/final.v,scripts/scan_shift_tb.sv)
	$(call simulate_netlist,$(TOP_SIM)/scan.f,scan_shift_tb,$$(cat $(TOP_SIM)/chains.args)) > $(TOP_SIM)/scan.log 2>&1 \
	  || { grep -v 'names an instance' $(TOP_SIM)/scan.log | tail -20; exit 1; }
	@cat $(TOP_SIM)/chains.log
	@grep 'SCAN PASS' $(TOP_SIM)/scan.log

# One scan flop of the west end without its scan enable must break its chain.
check-scan-shift-bad: $(TOP_SIM)/cells.v $(TOP_SIM)/chains.args
	python3 tests/cases/scan_shift_bad/break.py $(TOP)/final.v $(TOP_SIM)/bad_scan.v
	$(call assembled,$(TOP_SIM)/bad_scan.f,$(TOP_SIM)/bad_scan.v,scripts/scan_shift_tb.sv)
	! $(call simulate_netlist,$(TOP_SIM)/bad_scan.f,scan_shift_tb,$$(cat $(TOP_SIM)/chains.args)) > $(TOP_SIM)/bad_scan.log 2>&1
	@grep -qF -- "$$(cat tests/cases/scan_shift_bad/expected.txt)" $(TOP_SIM)/bad_scan.log || \
	  { echo "scan shift missed: $$(cat tests/cases/scan_shift_bad/expected.txt)"; exit 1; }
	@echo "scan shift fails on the broken netlist as expected"

check-reset-x: $(TOP_SIM)/cells.v $(TOP)/final.v
	$(call assembled,$(TOP_SIM)/reset.f,$(TOP)/final.v,scripts/reset_x_tb.sv)
	$(call simulate_netlist,$(TOP_SIM)/reset.f,reset_x_tb,) > $(TOP_SIM)/reset.log 2>&1 \
	  || { grep -v 'names an instance' $(TOP_SIM)/reset.log | tail -20; exit 1; }
	@grep 'RESET PASS' $(TOP_SIM)/reset.log

# u_bank0 with its reset cut must leave its outputs unknown.
check-reset-x-bad: $(TOP_SIM)/cells.v $(TOP)/final.v
	python3 tests/cases/reset_x_bad/break.py $(TOP)/final.v $(TOP_SIM)/bad_reset.v
	$(call assembled,$(TOP_SIM)/bad_reset.f,$(TOP_SIM)/bad_reset.v,scripts/reset_x_tb.sv)
	! $(call simulate_netlist,$(TOP_SIM)/bad_reset.f,reset_x_tb,) > $(TOP_SIM)/bad_reset.log 2>&1
	@grep -qF -- "$$(cat tests/cases/reset_x_bad/expected.txt)" $(TOP_SIM)/bad_reset.log || \
	  { echo "reset check missed: $$(cat tests/cases/reset_x_bad/expected.txt)"; exit 1; }
	@echo "reset check fails on the broken netlist as expected"

# FLAT TIMING OF BOTH LEVELS
# Both levels' netlists and extracted parasitics, a session for each corner and mode, on four threads. They are
# the whole sign-off's by default. FLAT_FROM=final takes the layouts' own final files, whose single extraction
# serves both corners, so the check can run before the sign-off folders are refreshed.
TOP_SIGNOFF := build/signoff/rqs_sorter
BANK_SIGNOFF := build/signoff/rqs_bank
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),final)
flat_inputs = FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_BANK_NETLIST=$(BANK)/final.v \
  FLAT_TOP_SPEF=$(TOP)/final.spef FLAT_BANK_SPEF=$(BANK)/final.spef
flat_needs := $(TOP)/final.odb $(BANK)/final.odb
else ifeq ($(FLAT_FROM),signoff)
flat_inputs = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef FLAT_BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(1).spef
flat_needs := top-signoff
else
$(error FLAT_FROM is signoff or final, not $(FLAT_FROM))
endif
# $(call flat_timing,CORNER,MODE,LOG,EXTRA)
flat_timing = env FLAT_CORNER=$(1) FLAT_MODE=$(2) $(call flat_inputs,$(if $(filter slow,$(1)),SS,FF)) \
  FLAT_SDC=$(TOP_SDC) FLAT_BANK_SDC=$(BANK_SDC) $(4) \
  $(PNR_EXE) -exit -threads 4 -no_splash scripts/flat_timing.tcl > $(3) 2>&1
# A log that does not end in CHECK PASSED fails, whatever the exit status.
# $(call flat_session,CORNER,MODE)
flat_session = $(call flat_timing,$(1),$(2),$(TOP)/flat/$(1).$(2).log,) || status=1; \
  grep -E '^(ok|FAIL)' $(TOP)/flat/$(1).$(2).log; grep -q '^CHECK PASSED' $(TOP)/flat/$(1).$(2).log || status=1;

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(flat_needs)
	mkdir -p $(TOP)/flat
	status=0; $(foreach corner,slow fast,$(foreach mode,func shift,$(call flat_session,$(corner),$(mode)))) exit $$status

# Half a period more setup uncertainty must fail, and so must a budget cut below its share and partition pins
# that no path reaches.
check-flat-timing-bad: $(flat_needs)
	mkdir -p $(TOP)/flat
	! $(call flat_timing,slow,func,$(TOP)/flat/bad.log,FLAT_EXTRA_SDC=tests/cases/flat_timing_bad/uncertainty.sdc)
	@grep -qF -- "$$(cat tests/cases/flat_timing_bad/expected.txt)" $(TOP)/flat/bad.log || \
	  { echo "flat timing missed: $$(cat tests/cases/flat_timing_bad/expected.txt)"; exit 1; }
	! $(call flat_timing,slow,func,$(TOP)/flat/bad_budget.log,FLAT_BANK_SDC=tests/cases/flat_budget_bad/rqs_bank.sdc \
	  FLAT_EXTRA_SDC=tests/cases/flat_budget_bad/no_path.sdc)
	@while read -r line; do grep -qF -- "$$line" $(TOP)/flat/bad_budget.log || \
	  { echo "flat timing missed: $$line"; exit 1; }; done < tests/cases/flat_budget_bad/expected.txt
	@echo "flat timing fails with the extra uncertainty, the cut budget and the pins without a path as expected"

# BUS TABLE
# Each final database is traced in a session of its own. The table joins the traces with the logs that
# check-flat-timing leaves, passed or failed, and is committed with its generator.
# $(call bus_trace,DATABASE,TRACE)
bus_trace = mkdir -p $(dir $(2)) && env BUS_DATABASE=$(1) BUS_DUMP=$(2) \
  $(PNR_EXE) -exit -threads 4 -no_splash scripts/bus_table.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
bus_table = python3 scripts/bus_table.py --top $(TOP)/bus/rqs_sorter.json --bank $(2) --logs $(1) --out $(3)

$(TOP)/bus/rqs_sorter.json: $(TOP)/final.odb scripts/bus_table.tcl
	$(call bus_trace,$<,$@)

$(TOP)/bus/rqs_bank.json: $(BANK)/final.odb scripts/bus_table.tcl
	$(call bus_trace,$<,$@)

.PHONY: bus-table check-bus-table-bad
bus-table: $(TOP)/bus/rqs_sorter.json $(TOP)/bus/rqs_bank.json
	$(call bus_table,$(TOP)/flat,$(TOP)/bus/rqs_bank.json,doc/bus_table.rst)

# A missing station, an unreadable hop line and a log without its hop section or an input's name must each fail.
check-bus-table-bad: $(TOP)/bus/rqs_sorter.json $(TOP)/bus/rqs_bank.json
	rm -rf $(TOP)/bus_bad
	python3 tests/cases/bus_table_bad/break.py $(TOP)/bus/rqs_bank.json $(TOP)/flat $(TOP)/bus_bad
	! $(call bus_table,$(TOP)/flat,$(TOP)/bus_bad/rqs_bank.json,$(TOP)/bus_bad/table.rst) > $(TOP)/bus_bad.log 2>&1
	for case in unparsed no_section no_input; do \
	  ! $(call bus_table,$(TOP)/bus_bad/$$case,$(TOP)/bus/rqs_bank.json,$(TOP)/bus_bad/table.rst) \
	    >> $(TOP)/bus_bad.log 2>&1 || exit 1; \
	done
	@while read -r line; do grep -qF -- "$$line" $(TOP)/bus_bad.log || \
	  { echo "bus table missed: $$line"; exit 1; }; done < tests/cases/bus_table_bad/expected.txt
	@echo "bus table fails on the missing station, the unreadable hop line, the missing section and input as expected"

# WHOLE SIGN-OFF OF THE TOP
# After the partition's whole run, whose verdict the levels check reads. The command exits 0 for SIGNOFF OPEN,
# where every failure stands in signoff/pending; the project's own checks follow.
.PHONY: top-signoff top-checks
top-signoff: bank-signoff $(TOP)/final.def $(TOP)/final.gds $(TOP)/synth/rqs_sorter.v top-bumps
	signoff run signoff/rqs_sorter.toml --out $(TOP_SIGNOFF) > $(TOP)/signoff.log 2>&1 \
	  || { tail -60 $(TOP)/signoff.log; exit 1; }
	@tail -1 $(TOP)/signoff.log

top-checks: check-top-floorplan check-top-floorplan-bad check-slvt-all check-scan-shift check-scan-shift-bad \
            check-reset-x check-reset-x-bad check-flat-timing check-flat-timing-bad
signoff: top-signoff top-checks
