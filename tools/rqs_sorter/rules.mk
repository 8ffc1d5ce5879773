# TOP LEVEL
# Included by the Makefile after the partition's rules, whose stamps, FORCE and placed database it uses.
TOP := build/rqs_sorter
TOP_WORK := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/rqs_sorter/base
TOP_CONFIG := flow/rqs_sorter/config.mk
TOP_SDC := constraints/rqs_sorter.sdc
TOP_VIEWS := $(TOP)/views
TOP_BANK_INSIDE := $(wildcard rtl/rqs_bank_*.sv) rtl/rqs_ram_tag.sv rtl/rqs_ram_ray.sv
TOP_RTL := rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv $(TOP_BANK_INSIDE),$(sort $(wildcard rtl/*.sv)))
TOP_FLOW_FILES := $(TOP_CONFIG) $(wildcard flow/rqs_sorter/*.tcl) flow/rqs_bank/scan_swap.tcl tools/flow.mk \
                  tools/rqs_sorter/rules.mk
TOP_VIEW_FILES := $(TOP_VIEWS)/rqs_bank.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/rqs_bank_$(corner).lib)
TOP_TARGETS := $(TOP)/placed.odb $(TOP)/placed.figures $(TOP)/synth/rqs_sorter.v $(TOP_VIEWS)/rqs_bank.lef \
               $(TOP)/grid.odb $(TOP)/early.log $(TOP)/placed.def

.PHONY: top top-views top-synth top-floorplan top-place top-report top-early
all: top
top: top-place top-report top-early

# The top runs on four threads; private keeps the setting off the partition's stages that it waits for.
$(TOP_TARGETS): private THREADS := 4

# PARTITION VIEWS
# LEF abstract and one Liberty view a corner, from the partition's placed database until a routed one exists.
$(TOP)/views.stamp: $(BANK)/placed.odb $(BANK_SDC) tools/rqs_sorter/bank_views.tcl FORCE
	$(call stamp)

$(TOP_VIEWS)/rqs_bank.lef: $(TOP)/views.stamp
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  $(call pnr_script,tools/rqs_sorter/bank_views.tcl,$(TOP_VIEWS)/$$corner.log, \
	    VIEW_DATABASE=$(BANK)/placed.odb VIEW_SDC=$(BANK_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS)) \
	    || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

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

$(TOP)/placed.def: $(TOP)/placed.odb
	$(call pnr_script,tools/stage_views.tcl,$@.log,STAGE_DB=$< STAGE_DEF=$@)

top-place: $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/placed.png

$(TOP)/placed.png: $(TOP)/placed.def flow/rqs_sorter/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) VIEW_DIR=$(TOP_VIEWS) \
	  openroad -exit -no_splash flow/rqs_sorter/image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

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
