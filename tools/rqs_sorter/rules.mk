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
               $(TOP)/final.odb $(TOP)/final.def $(TOP)/eco.odb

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

top-final: $(TOP)/final.odb $(TOP)/final.def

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
