include tools/flow.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts grt route eco final handoff views report early equiv check-floorplan check-floorplan-bad \
        check-slvt check-slvt-bad bank-signoff signoff FORCE
.DELETE_ON_ERROR:

BANK := build/rqs_bank
BANK_WORK := $(BANK)/flow
BANK_RESULTS := $(BANK_WORK)/results/asap7/rqs_bank/base
BANK_CONFIG := flow/rqs_bank/config.mk
BANK_SDC := constraints/rqs_bank.sdc
BANK_RTL ?= rtl/rqs_pkg.sv $(sort $(wildcard rtl/rqs_bank*.sv)) rtl/rqs_ram_tag.sv rtl/rqs_ram_ray.sv \
            rtl/rqs_clock_gate.sv
BANK_FLOW_FILES := $(BANK_CONFIG) tools/flow.mk $(addprefix flow/rqs_bank/, \
                   plan.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl pdn_vias.tcl scan_swap.tcl scan_stitch.tcl)
BANK_CTS_FILES := $(addprefix flow/rqs_bank/,cts_prepare.tcl cts.tcl)
BANK_ROUTE_FILES := flow/rqs_bank/after_tree.tcl

all: place views report early equiv check-floorplan check-floorplan-bad $(BANK)/placed.png handoff check-slvt check-slvt-bad \
     $(BANK)/routed.png

# CONTENT STAMPS
# A stage is redone when the hash of its inputs changes, never for a date alone. The stamp is rewritten
# only when the hash differs.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BANK)/synth.stamp: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl FORCE
	$(call stamp)

$(BANK)/synth/rqs_bank.v: $(BANK)/synth.stamp
	rm -rf $(BANK)/synth && mkdir -p $(BANK)/synth
	$(call synthesize,rqs_bank,$(BANK)/synth,$(BANK_SDC),rst,$(BANK_RTL))

synth: $(BANK)/synth/rqs_bank.v

# FLOORPLAN, GRID AND SCAN SWAP
$(BANK)/floorplan.stamp: $(BANK)/synth/rqs_bank.v $(BANK_SDC) $(BANK_FLOW_FILES) FORCE
	$(call stamp)

$(BANK)/grid.odb: $(BANK)/floorplan.stamp
	rm -rf $(BANK_WORK) && mkdir -p $(BANK_RESULTS)
	cp $(BANK)/synth/rqs_bank.v $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-1_synth do-floorplan) > $(BANK)/floorplan.log 2>&1
	cp $(BANK_RESULTS)/2_1_floorplan.odb $(BANK)/floorplan.odb
	cp $(BANK_RESULTS)/2_2_floorplan_macro.odb $(BANK)/macros.odb
	cp $(BANK_RESULTS)/2_3_floorplan_tapcell.odb $(BANK)/taps.odb
	cp $(BANK_RESULTS)/2_4_floorplan_pdn.odb $@

floorplan: $(BANK)/grid.odb

# PLACEMENT AND SCAN STITCH
$(BANK)/place.stamp: $(BANK)/grid.odb $(BANK_FLOW_FILES) FORCE
	$(call stamp)

$(BANK)/placed.odb: $(BANK)/place.stamp
	rm -f $(BANK_RESULTS)/3_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-place) > $(BANK)/place.log 2>&1
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK)/global_place.odb
	cp $(BANK_RESULTS)/3_4_place_resized.odb $(BANK)/resized.odb
	cp $(BANK_RESULTS)/3_place.sdc $(BANK)/placed.sdc
	cp $(BANK_RESULTS)/3_5_place_dp.odb $@

place: $(BANK)/placed.odb

# CLOCK TREE
# Each later stage starts from the saved database of the one before, copied back into the flow's results.
$(BANK)/cts.stamp: $(BANK)/placed.odb $(BANK_CTS_FILES) FORCE
	$(call stamp)

$(BANK)/cts.odb: $(BANK)/cts.stamp
	rm -f $(BANK_RESULTS)/[456]_* $(BANK_RESULTS)/route.guide
	cp $(BANK)/placed.odb $(BANK_RESULTS)/3_place.odb
	cp $(BANK)/placed.sdc $(BANK_RESULTS)/3_place.sdc
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-cts) > $(BANK)/cts.log 2>&1 \
	  || { tail -30 $(BANK)/cts.log; exit 1; }
	cp $(BANK_RESULTS)/4_cts.sdc $(BANK)/cts.sdc
	cp $(BANK_RESULTS)/4_cts.odb $@

cts: $(BANK)/cts.odb

# GLOBAL ROUTE
$(BANK)/grt.stamp: $(BANK)/cts.odb $(BANK_ROUTE_FILES) FORCE
	$(call stamp)

$(BANK)/grt.odb: $(BANK)/grt.stamp
	rm -f $(BANK_RESULTS)/[56]_* $(BANK_RESULTS)/route.guide
	cp $(BANK)/cts.odb $(BANK_RESULTS)/4_cts.odb
	cp $(BANK)/cts.sdc $(BANK_RESULTS)/4_cts.sdc
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-5_1_grt) > $(BANK)/grt.log 2>&1 \
	  || { tail -30 $(BANK)/grt.log; exit 1; }
	cp $(BANK_WORK)/reports/asap7/rqs_bank/base/congestion.rpt $(BANK)/grt_congestion.rpt 2>/dev/null || true
	cp $(BANK_RESULTS)/5_1_grt.sdc $(BANK)/grt.sdc
	cp $(BANK_RESULTS)/route.guide $(BANK)/grt.guide
	cp $(BANK_RESULTS)/5_1_grt.odb $@

grt: $(BANK)/grt.odb

# DETAILED ROUTE AND FILLER CELLS
$(BANK)/route.stamp: $(BANK)/grt.odb $(BANK_ROUTE_FILES) FORCE
	$(call stamp)

$(BANK)/routed.odb: $(BANK)/route.stamp
	rm -f $(BANK_RESULTS)/5_[23]_* $(BANK_RESULTS)/5_route* $(BANK_RESULTS)/6_*
	cp $(BANK)/grt.odb $(BANK_RESULTS)/5_1_grt.odb
	cp $(BANK)/grt.sdc $(BANK_RESULTS)/5_1_grt.sdc
	cp $(BANK)/grt.guide $(BANK_RESULTS)/route.guide
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  > $(BANK)/route.log 2>&1 || { tail -30 $(BANK)/route.log; exit 1; }
	cp $(BANK_RESULTS)/5_route.sdc $(BANK)/routed.sdc
	cp $(BANK_RESULTS)/5_route.odb $@

route: $(BANK)/routed.odb

# ECO ON THE ROUTED DATABASE
$(BANK)/eco.stamp: $(BANK)/routed.odb $(BANK_ROUTE_FILES) flow/rqs_bank/eco.tcl FORCE
	$(call stamp)

$(BANK)/eco.odb: $(BANK)/eco.stamp
	rm -f $(BANK_RESULTS)/5_4_* $(BANK_RESULTS)/6_*
	cp $(BANK)/routed.odb $(BANK_RESULTS)/5_route.odb
	cp $(BANK)/routed.sdc $(BANK_RESULTS)/5_route.sdc
	$(call flow_script,$(BANK_CONFIG),$(BANK_WORK),flow/rqs_bank/eco.tcl,$(BANK)/eco.log) \
	  || { tail -30 $(BANK)/eco.log; exit 1; }
	cp $(BANK_RESULTS)/5_4_eco.sdc $(BANK)/eco.sdc
	cp $(BANK_RESULTS)/5_4_eco.odb $@

$(BANK)/eco.sdc: $(BANK)/eco.odb ;

eco: $(BANK)/eco.odb

# FINAL DATABASE, NETLIST AND GDS
$(BANK)/final.stamp: $(BANK)/eco.odb $(BANK_ROUTE_FILES) FORCE
	$(call stamp)

$(BANK)/final.odb: $(BANK)/final.stamp
	rm -f $(BANK_RESULTS)/6_*
	cp $(BANK)/eco.odb $(BANK_RESULTS)/5_route.odb
	cp $(BANK)/eco.sdc $(BANK_RESULTS)/5_route.sdc
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) \
	  > $(BANK)/final.log 2>&1 || { tail -30 $(BANK)/final.log; exit 1; }
	cp $(BANK_RESULTS)/6_final.v $(BANK)/final.v
	cp $(BANK_RESULTS)/6_final.sdc $(BANK)/final.sdc
	cp $(BANK_RESULTS)/6_final.gds $(BANK)/final.gds
	cp $(BANK_RESULTS)/6_final.spef $(BANK)/final.spef
	cp $(BANK_RESULTS)/6_final.odb $@

$(BANK)/final.v $(BANK)/final.gds $(BANK)/final.spef: $(BANK)/final.odb ;

final: $(BANK)/final.odb $(BANK)/final.def

# HAND-OFF VIEWS
# LEF abstract and one Liberty view a corner from the routed partition, with its netlist, parasitics, GDS and the
# constraints of each sign-off mode. The top's flow reads the partition's views from here. BANK_FINAL and
# TOP_FINAL name the folders of the two levels' final databases.
BANK_FINAL ?= $(BANK)
TOP_FINAL ?= build/rqs_sorter
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
BANK_VIEWS := $(BANK)/views
BANK_VIEW_FILES := $(BANK_VIEWS)/rqs_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/rqs_bank_$(corner).lib) \
                   $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.spef $(BANK_VIEWS)/rqs_bank.gds \
                   $(foreach mode,$(VIEW_MODES),$(BANK_VIEWS)/rqs_bank_$(mode).sdc)
$(BANK)/views.stamp: $(addprefix $(BANK_FINAL)/final.,odb spef v gds) $(BANK_SDC) flow/rqs_bank/views.tcl FORCE
	$(call stamp)

# $(call write_views,SCRIPT,DIR,LOG_DIR,FINAL,SDC,EXTRA): each corner, then each mode, in a session of its own
write_views = for corner in $(VIEW_CORNERS); do \
	  $(call pnr_script,$(1),$(3)/$$corner.log,VIEW_DATABASE=$(4)/final.odb VIEW_SPEF=$(4)/final.spef VIEW_SDC=$(5) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(2) $(6)) || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done; \
	for mode in $(VIEW_MODES); do \
	  $(call pnr_script,$(1),$(3)/$$mode.log,VIEW_DATABASE=$(4)/final.odb VIEW_SPEF=$(4)/final.spef VIEW_SDC=$(5) \
	    VIEW_MODE=$$mode VIEW_DIR=$(2) $(6)) || { tail -20 $(3)/$$mode.log; exit 1; }; \
	done

$(BANK_VIEWS)/rqs_bank.lef: $(BANK)/views.stamp
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	$(call write_views,flow/rqs_bank/views.tcl,$(BANK_VIEWS),$(BANK_VIEWS),$(BANK_FINAL),$(BANK_SDC))
	cp $(BANK_FINAL)/final.v $(BANK_VIEWS)/rqs_bank.v
	cp $(BANK_FINAL)/final.spef $(BANK_VIEWS)/rqs_bank.spef
	cp $(BANK_FINAL)/final.gds $(BANK_VIEWS)/rqs_bank.gds

$(filter-out %.lef,$(BANK_VIEW_FILES)): $(BANK_VIEWS)/rqs_bank.lef ;

# Both levels' views side by side. The top's are timed with the partition's views of the same corner.
HANDOFF := build/handoff
BANK_HANDOFF_FILES := $(patsubst $(BANK_VIEWS)/%,$(HANDOFF)/rqs_bank/%,$(BANK_VIEW_FILES))
$(BANK_HANDOFF_FILES): $(HANDOFF)/rqs_bank/%: $(BANK_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

TOP_HANDOFF := $(HANDOFF)/rqs_sorter
TOP_HANDOFF_SDC := constraints/rqs_sorter.sdc
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/rqs_sorter.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/rqs_sorter_$(corner).lib) \
                     $(TOP_HANDOFF)/rqs_sorter.v $(TOP_HANDOFF)/rqs_sorter.spef $(TOP_HANDOFF)/rqs_sorter.gds \
                     $(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/rqs_sorter_$(mode).sdc)
$(HANDOFF)/rqs_sorter.stamp: $(addprefix $(TOP_FINAL)/final.,odb spef v gds) $(TOP_HANDOFF_SDC) \
                             flow/rqs_sorter/views.tcl $(filter %.lib,$(BANK_HANDOFF_FILES)) FORCE
	$(call stamp)

$(TOP_HANDOFF)/rqs_sorter.lef: $(HANDOFF)/rqs_sorter.stamp
	rm -rf $(TOP_HANDOFF) $(HANDOFF)/rqs_sorter_logs && mkdir -p $(TOP_HANDOFF) $(HANDOFF)/rqs_sorter_logs
	$(call write_views,flow/rqs_sorter/views.tcl,$(TOP_HANDOFF),$(HANDOFF)/rqs_sorter_logs,$(TOP_FINAL),$(TOP_HANDOFF_SDC), \
	  VIEW_BANK_DIR=$(HANDOFF)/rqs_bank)
	cp $(TOP_FINAL)/final.v $(TOP_HANDOFF)/rqs_sorter.v
	cp $(TOP_FINAL)/final.spef $(TOP_HANDOFF)/rqs_sorter.spef
	cp $(TOP_FINAL)/final.gds $(TOP_HANDOFF)/rqs_sorter.gds

$(filter-out %.lef,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/rqs_sorter.lef ;

handoff: $(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES)

# Every view of both levels read back: the top links against the partition's abstract and slow view.
# scan_mode has no arc in the top's views. The constraints without a mode make it false, because it is only set
# with the clocks stopped.
.PHONY: check-handoff check-handoff-bad
# $(call check_views,LEVEL,DIR,LOG,BLOCKS,MACROS,UNTIMED)
check_views = $(call pnr_script,scripts/check_handoff.tcl,$(3),HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) \
  HANDOFF_BLOCKS="$(4)" HANDOFF_MACROS="$(5)" HANDOFF_UNTIMED="$(6)")

check-handoff: $(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES) scripts/check_handoff.tcl
	status=0; \
	$(call check_views,rqs_bank,$(HANDOFF)/rqs_bank,$(HANDOFF)/check_rqs_bank.log,,fakeregfile_32x46 fakeregfile_128x64) \
	  || status=1; \
	$(call check_views,rqs_sorter,$(TOP_HANDOFF),$(HANDOFF)/check_rqs_sorter.log,$(HANDOFF)/rqs_bank,fakeram_256x128,scan_mode) \
	  || status=1; \
	grep -hE '^(===|ok|FAIL|CHECK)' $(HANDOFF)/check_rqs_bank.log $(HANDOFF)/check_rqs_sorter.log; exit $$status

# The partition's views with a port and VDD cut from the abstract, a scan input tied low, a port cut from the slow
# view, a net cut from the parasitics and an unknown port in the functional constraints must fail, and name each.
check-handoff-bad: $(BANK_HANDOFF_FILES) scripts/check_handoff.tcl
	rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	python3 tests/cases/handoff_bad/break.py $(HANDOFF)/rqs_bank $(HANDOFF)/bad/rqs_bank
	! $(call check_views,rqs_bank,$(HANDOFF)/bad/rqs_bank,$(HANDOFF)/bad/check.log,,fakeregfile_32x46 fakeregfile_128x64)
	@while read -r line; do grep -qF -- "$$line" $(HANDOFF)/bad/check.log || \
	  { echo "check_handoff missed: $$line"; exit 1; }; done < tests/cases/handoff_bad/expected.txt
	@echo "check_handoff fails on the broken views as expected"

signoff: check-handoff check-handoff-bad

# ROUTED PICTURE
# Clock wires only, in 64 colours, to stay small enough to keep with the run records.
$(BANK)/routed.png: $(BANK)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@).full.png IMAGE_RESOLUTION=0.15 IMAGE_CLOCK_ONLY=1 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# DEF OF EVERY STAGE
BANK_STAGES := floorplan macros taps grid global_place resized placed cts grt routed eco final
$(BANK)/floorplan.odb $(BANK)/macros.odb $(BANK)/taps.odb: $(BANK)/grid.odb ;
$(BANK)/global_place.odb $(BANK)/resized.odb $(BANK)/placed.sdc: $(BANK)/placed.odb ;
$(BANK)/cts.sdc: $(BANK)/cts.odb ;
$(BANK)/grt.sdc $(BANK)/grt.guide: $(BANK)/grt.odb ;
$(BANK)/routed.sdc: $(BANK)/routed.odb ;
$(BANK)/%.def: $(BANK)/%.odb
	$(call pnr_script,tools/stage_views.tcl,$(BANK)/$*.def.log,STAGE_DB=$(BANK)/$*.odb STAGE_DEF=$@)

views: $(foreach stage,$(BANK_STAGES),$(BANK)/$(stage).def)

# PLACED TIMING AND FIGURES
$(BANK)/placed.figures: $(BANK)/placed.odb
	$(call flow_script,$(BANK_CONFIG),$(BANK_WORK),tools/report_place.tcl,$(BANK)/placed.report, \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FIGURES=$(abspath $@))

$(BANK)/final.figures: $(BANK)/final.odb $(BANK)/final.spef
	$(call flow_script,$(BANK_CONFIG),$(BANK_WORK),tools/report_place.tcl,$(BANK)/final.report, \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_TREE=1 REPORT_SPEF=$(abspath $(BANK)/final.spef) \
	  REPORT_FIGURES=$(abspath $@))

report: $(BANK)/placed.figures $(BANK)/final.figures

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(BANK)/placed.def
	CHECK_DEF=$< CHECK_CONFIG=$(BANK_CONFIG) openroad -exit -no_splash scripts/check_floorplan.tcl \
	  > $(BANK)/check_floorplan.log 2>&1 || { cat $(BANK)/check_floorplan.log; exit 1; }
	@grep -E '^(ok|FAIL|CHECK)' $(BANK)/check_floorplan.log

# The same check on a deliberately broken copy must fail, and name each fault.
check-floorplan-bad: $(BANK)/placed.def
	BREAK_IN=$< BREAK_OUT=$(BANK)/bad_floorplan.def openroad -exit -no_splash tests/cases/floorplan_bad/break.tcl \
	  > $(BANK)/bad_floorplan.log 2>&1
	! CHECK_DEF=$(BANK)/bad_floorplan.def CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BANK)/check_floorplan_bad.log 2>&1
	@while read -r line; do grep -qF -- "$$line" $(BANK)/check_floorplan_bad.log || \
	  { echo "check_floorplan missed: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan fails on the broken copy as expected"

# EARLY SIGN-OFF ON THE PLACED LAYOUT
$(BANK)/early.stamp: $(BANK)/placed.def $(BANK_SDC) signoff/rqs_bank.toml signoff/rqs_bank.limits.toml designs/rqs_bank.json FORCE
	$(call stamp)

$(BANK)/early.log: $(BANK)/early.stamp
	signoff run signoff/rqs_bank.toml --early $(BANK)/placed.def --out build/signoff_early_bank > $@.new 2>&1 \
	  || { tail -40 $@.new; exit 1; }
	mv $@.new $@

early: $(BANK)/early.log
	@tail -2 $<

# LAYOUT PICTURE
$(BANK)/placed.png: $(BANK)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) openroad -exit -no_splash scripts/layout_image.tcl \
	  > $(BANK)/placed.png.log 2>&1

# SLVT SHARE OF THE FINAL NETLIST
check-slvt: $(BANK)/final.v
	python3 scripts/check_slvt.py $< fakeregfile_32x46 fakeregfile_128x64

# The same check on a netlist with two SLVT cells in three must fail.
check-slvt-bad:
	! python3 scripts/check_slvt.py tests/cases/slvt_bad/netlist.v > $(BANK)/check_slvt_bad.log 2>&1
	@grep -qF -- "$$(cat tests/cases/slvt_bad/expected.txt)" $(BANK)/check_slvt_bad.log || \
	  { echo "check_slvt missed: $$(cat tests/cases/slvt_bad/expected.txt)"; cat $(BANK)/check_slvt_bad.log; exit 1; }
	@echo "check_slvt fails on the bad netlist as expected"

# SRAM VIEWS FOR SIGN-OFF
# The kit's views without their placeholder clock energy, so that the SRAMs draw the power that the
# specification gives them.
BANK_MACRO_VIEWS := $(foreach name,fakeregfile_32x46 fakeregfile_128x64,$(BANK)/macro_views/$(name).lib)
$(BANK)/macro_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

# Every sign-off run of the bank reads them, the early one too.
$(BANK)/early.log: $(BANK_MACRO_VIEWS)

# WHOLE SIGN-OFF OF THE BANK
# The command exits 0 for SIGNOFF OPEN, where every failure stands in signoff/pending.
bank-signoff: $(BANK)/final.def $(BANK)/final.gds $(BANK)/synth/rqs_bank.v $(BANK_MACRO_VIEWS) check-slvt check-slvt-bad
	signoff run signoff/rqs_bank.toml --out build/signoff/rqs_bank > $(BANK)/signoff.log 2>&1 \
	  || { tail -60 $(BANK)/signoff.log; exit 1; }
	@tail -1 $(BANK)/signoff.log

signoff: bank-signoff

# OTHER LEVELS AND THE TESTBENCH
include tools/rqs_sorter/rules.mk
include tb/tb.mk

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
$(BANK)/equiv.stamp: $(BANK)/placed.odb $(BANK_RTL) tools/equiv.tcl FORCE
	$(call stamp)

$(BANK)/equiv.log: $(BANK)/equiv.stamp
	$(call equiv,rqs_bank,$(BANK)/placed.odb,$(BANK)/synth/stages,$(BANK)/equiv,$(BANK_RTL)) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

equiv: $(BANK)/equiv.log
	@cat $<

# LANDING CHECKS
# Every landing runs the bench, its coverage and its mutants on the RTL, the partition's flow through placement with
# its equivalence proof and floorplan check, and the early sign-off of both levels.
.PHONY: ci ci-bench ci-mutants
ci: ci-bench ci-mutants place equiv early check-floorplan check-floorplan-bad top-early

ci-bench:
	signoff run signoff/rqs_sorter.toml --only lock,design,bench,coverage --out build/ci/rqs_sorter_bench
	signoff run signoff/rqs_bank.toml --only lock,design,bench --out build/ci/rqs_bank_bench

ci-mutants: ci-bench
	signoff run signoff/rqs_sorter.toml --only mutants --out build/ci/rqs_sorter_mutants
	signoff run signoff/rqs_bank.toml --only mutants --out build/ci/rqs_bank_mutants
