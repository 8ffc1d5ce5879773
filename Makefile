include tools/flow.mk

# VARIANTS
# make builds the 800 MHz design of release 1.3. GRADE=900mhz builds the same design at 900 MHz (release 2.2), and
# DERIVATIVE=64 the 64-bucket derivative (release 3.2), each in folders of its own, with the settings in
# flow/grade_900mhz.mk or flow/derivative_64.mk and sign-off configurations of its own.
GRADE ?=
DERIVATIVE ?=
VARIANT := $(if $(GRADE),grade_$(GRADE))$(if $(DERIVATIVE),derivative_$(DERIVATIVE))
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
VARIANT_FILES := flow/$(VARIANT).mk
endif
RELEASE := $(or $(VARIANT_RELEASE),1.3)

KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts grt route eco final handoff views report early equiv check-floorplan check-floorplan-bad \
        check-place check-place-bad check-slvt check-slvt-bad bank-signoff signoff FORCE
.DELETE_ON_ERROR:

BANK := build/rqs_bank$(VARIANT_SUFFIX)
TOP := build/rqs_sorter$(VARIANT_SUFFIX)
BANK_WORK := $(BANK)/flow
BANK_RESULTS := $(BANK_WORK)/results/asap7/rqs_bank/base
BANK_CONFIG ?= flow/rqs_bank/config.mk
BANK_CONFIG_FILES := $(BANK_CONFIG) $(filter-out $(BANK_CONFIG),flow/rqs_bank/config.mk)
BANK_TOML := signoff/rqs_bank$(VARIANT_SUFFIX).toml
BANK_TOML_FILES := $(wildcard signoff/rqs_bank*.toml) designs/rqs_bank$(VARIANT_SUFFIX).json
BANK_SDC := constraints/rqs_bank.sdc
# SOURCES names the folder of a patched copy of the sources, with its slash; empty for the checkout's own.
BANK_RTL := $(addprefix $(SOURCES),rtl/rqs_pkg.sv $(sort $(wildcard rtl/rqs_bank*.sv)) rtl/rqs_ram_tag.sv \
              rtl/rqs_ram_ray.sv rtl/rqs_clock_gate.sv)
BANK_FLOW_FILES := $(BANK_CONFIG_FILES) $(addprefix flow/rqs_bank/, \
                   plan.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl pdn_vias.tcl scan_swap.tcl scan_stitch.tcl)
BANK_CTS_FILES := $(addprefix flow/rqs_bank/,cts_prepare.tcl cts.tcl)
BANK_ROUTE_FILES := flow/rqs_bank/after_tree.tcl
# The partition's macros, which the layout scripts and checks read from the environment.
RAY_MACRO ?= fakeregfile_128x64
export BANK_MACROS := fakeregfile_32x46 $(RAY_MACRO)
BANK_MACRO_LIBERTY := $(foreach name,$(BANK_MACROS),$(KIT_LIBERTY)/$(name).lib)

# The default goal rebuilds every result: both levels' layouts, the ECO, their whole sign-off runs, the own
# checks and the hand-off views.
all: place views report early equiv check-floorplan check-floorplan-bad $(BANK)/placed.png check-slvt check-slvt-bad \
     $(BANK)/routed.png signoff

# CONTENT STAMPS
# A stage is redone when the contents of its inputs change, never for a date alone, and never for a make
# file or a file's new name. The hash takes the files' contents and the settings given as the argument, and
# the stamp is rewritten only when it differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BANK)/synth.stamp: $(BANK_RTL) $(BANK_SDC) $(BANK_MACRO_LIBERTY) $(SYNTH_SCRIPT) $(VARIANT_FILES) FORCE
	$(call stamp)

$(BANK)/synth/rqs_bank.v: $(BANK)/synth.stamp
	rm -rf $(BANK)/synth && mkdir -p $(BANK)/synth
	$(call synthesize,rqs_bank,$(BANK)/synth,$(BANK_SDC),rst,$(BANK_RTL),$(BANK_MACRO_LIBERTY))

synth: $(BANK)/synth/rqs_bank.v

# FLOORPLAN, GRID AND SCAN SWAP
$(BANK)/floorplan.stamp: $(BANK)/synth/rqs_bank.v $(BANK_SDC) $(BANK_FLOW_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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
	$(call stamp,$(FLOW_OPTIONS))

$(BANK)/placed.odb: $(BANK)/place.stamp
	rm -f $(BANK_RESULTS)/3_*
	$(call flow,$(BANK_CONFIG),$(BANK_WORK),rqs_bank,do-place) > $(BANK)/place.log 2>&1
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK)/global_place.odb
	cp $(BANK_RESULTS)/3_4_place_resized.odb $(BANK)/resized.odb
	cp $(BANK_RESULTS)/3_place.sdc $(BANK)/placed.sdc
	cp $(BANK_RESULTS)/3_5_place_dp.odb $@

place: $(BANK)/placed.odb check-place

# CLOCK TREE
# Each later stage starts from the saved database of the one before, copied back into the flow's results.
$(BANK)/cts.stamp: $(BANK)/placed.odb $(BANK_CTS_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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
	$(call stamp,$(FLOW_OPTIONS))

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
	$(call stamp,$(FLOW_OPTIONS))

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
	$(call stamp,$(FLOW_OPTIONS))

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
	$(call stamp,$(FLOW_OPTIONS))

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
# TOP_FINAL name the folders of the two levels' final databases, and BANK_SIGNOFF and TOP_SIGNOFF those of their
# whole sign-off runs, whose extraction is handed off beside the views.
BANK_FINAL ?= $(BANK)
TOP_FINAL ?= $(TOP)
BANK_SIGNOFF ?= build/signoff/rqs_bank$(VARIANT_SUFFIX)
TOP_SIGNOFF ?= build/signoff/rqs_sorter$(VARIANT_SUFFIX)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
BANK_VIEWS := $(BANK)/views
BANK_VIEW_FILES := $(BANK_VIEWS)/rqs_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/rqs_bank_$(corner).lib) \
                   $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.spef $(BANK_VIEWS)/rqs_bank.gds \
                   $(foreach mode,$(VIEW_MODES),$(BANK_VIEWS)/rqs_bank_$(mode).sdc)
$(BANK_VIEWS).stamp: $(addprefix $(BANK_FINAL)/final.,odb spef v gds) $(BANK_SDC) flow/rqs_bank/views.tcl FORCE
	$(call stamp)

# $(call write_views,SCRIPT,DIR,LOG_DIR,FINAL,SDC,EXTRA): each corner, then each mode, in a session of its own
write_views = for corner in $(VIEW_CORNERS); do \
	  $(call pnr_script,$(1),$(3)/$$corner.log,VIEW_DATABASE=$(4)/final.odb VIEW_SDC=$(5) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(2) $(6)) || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done; \
	for mode in $(VIEW_MODES); do \
	  $(call pnr_script,$(1),$(3)/$$mode.log,VIEW_DATABASE=$(4)/final.odb VIEW_SDC=$(5) \
	    VIEW_MODE=$$mode VIEW_DIR=$(2) $(6)) || { tail -20 $(3)/$$mode.log; exit 1; }; \
	done

# The partition's views are inputs of the top's layout, so they keep the layout's own extraction.
$(BANK_VIEWS)/rqs_bank.lef: $(BANK_VIEWS).stamp
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	$(call write_views,flow/rqs_bank/views.tcl,$(BANK_VIEWS),$(BANK_VIEWS),$(BANK_FINAL),$(BANK_SDC), \
	  VIEW_SPEF=$(BANK_FINAL)/final.spef)
	cp $(BANK_FINAL)/final.v $(BANK_VIEWS)/rqs_bank.v
	cp $(BANK_FINAL)/final.spef $(BANK_VIEWS)/rqs_bank.spef
	cp $(BANK_FINAL)/final.gds $(BANK_VIEWS)/rqs_bank.gds

$(filter-out %.lef,$(BANK_VIEW_FILES)): $(BANK_VIEWS)/rqs_bank.lef ;

# The partition's Liberty views on sign-off's extraction of each corner, which the grade's top sign-off and
# hand-off read; their rules follow the sign-off extraction below.
BANK_SIGNOFF_VIEWS := $(BANK)/signoff_views
BANK_SIGNOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BANK_SIGNOFF_VIEWS)/rqs_bank_$(corner).lib)

# SIGN-OFF EXTRACTION
# Each level's whole sign-off run writes its netlist and one extraction a corner. make and make signoff run both
# levels before anything reads them; any other goal takes the files as they stand and stops where one is missing.
SIGNOFF_CORNERS := SS TT FF
corner_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
signoff_outputs = $(1)/layout/final.v $(foreach tag,$(SIGNOFF_CORNERS),$(1)/parasitics/$(tag).spef)
$(call signoff_outputs,$(BANK_SIGNOFF)) $(call signoff_outputs,$(TOP_SIGNOFF)):
	@test -f $@ || { echo "$@ is missing: the level's whole sign-off run writes it (make bank-signoff top-signoff)"; exit 1; }
SIGNOFF_GOALS := $(filter signoff all,$(or $(MAKECMDGOALS),all))
ifneq ($(SIGNOFF_GOALS),)
$(call signoff_outputs,$(BANK_SIGNOFF)): bank-signoff
$(call signoff_outputs,$(TOP_SIGNOFF)): top-signoff
endif

# PARTITION'S VIEWS ON SIGN-OFF'S EXTRACTION
$(BANK_SIGNOFF_VIEWS).stamp: $(addprefix $(BANK_FINAL)/final.,odb v) $(call signoff_outputs,$(BANK_SIGNOFF)) $(BANK_SDC) \
                             flow/rqs_bank/views.tcl FORCE
	$(call stamp)

$(BANK_SIGNOFF_VIEWS)/rqs_bank_slow.lib: $(BANK_SIGNOFF_VIEWS).stamp
	rm -rf $(BANK_SIGNOFF_VIEWS) && mkdir -p $(BANK_SIGNOFF_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call pnr_script,flow/rqs_bank/views.tcl,$(BANK_SIGNOFF_VIEWS)/$$corner.log,VIEW_DATABASE=$(BANK_FINAL)/final.odb \
	    VIEW_SDC=$(BANK_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(BANK_SIGNOFF_VIEWS).new \
	    VIEW_PARASITICS=$(BANK_SIGNOFF)/parasitics) || { tail -20 $(BANK_SIGNOFF_VIEWS)/$$corner.log; exit 1; }; \
	done
	mv $(BANK_SIGNOFF_VIEWS).new/*.lib $(BANK_SIGNOFF_VIEWS)/
	rm -rf $(BANK_SIGNOFF_VIEWS).new

$(filter-out %_slow.lib,$(BANK_SIGNOFF_LIBS)): $(BANK_SIGNOFF_VIEWS)/rqs_bank_slow.lib ;

# Both levels' views side by side, each level with sign-off's extraction of every corner. The top's Liberty views
# are timed on that extraction, with the partition's views of the same corner.
HANDOFF ?= build/handoff/$(RELEASE)
# The partition's Liberty views are handed off on sign-off's extraction.
BANK_HANDOFF_FILES := $(patsubst $(BANK_VIEWS)/%,$(HANDOFF)/rqs_bank/%,$(BANK_VIEW_FILES))
BANK_HANDOFF_LIBRARIES := $(BANK_SIGNOFF_VIEWS)
$(filter %.lib,$(BANK_HANDOFF_FILES)): $(HANDOFF)/rqs_bank/%: $(BANK_HANDOFF_LIBRARIES)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(filter-out %.lib,$(BANK_HANDOFF_FILES)): $(HANDOFF)/rqs_bank/%: $(BANK_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

BANK_HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/rqs_bank/rqs_bank_$(corner).spef)
$(BANK_HANDOFF_SPEF): $(HANDOFF)/rqs_bank/rqs_bank_%.spef: $(call signoff_outputs,$(BANK_SIGNOFF))
	@mkdir -p $(dir $@)
	cp $(BANK_SIGNOFF)/parasitics/$(call corner_tag,$*).spef $@

TOP_HANDOFF := $(HANDOFF)/rqs_sorter
TOP_HANDOFF_SDC := constraints/rqs_sorter.sdc
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/rqs_sorter.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/rqs_sorter_$(corner).lib) \
                     $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/rqs_sorter_$(corner).spef) \
                     $(TOP_HANDOFF)/rqs_sorter.v $(TOP_HANDOFF)/rqs_sorter.gds \
                     $(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/rqs_sorter_$(mode).sdc)
$(HANDOFF)/rqs_sorter.stamp: $(addprefix $(TOP_FINAL)/final.,odb v gds) $(call signoff_outputs,$(TOP_SIGNOFF)) \
                             $(TOP_HANDOFF_SDC) flow/rqs_sorter/views.tcl $(filter %.lib,$(BANK_HANDOFF_FILES)) FORCE
	$(call stamp)

$(TOP_HANDOFF)/rqs_sorter.lef: $(HANDOFF)/rqs_sorter.stamp
	rm -rf $(TOP_HANDOFF) $(HANDOFF)/rqs_sorter_logs && mkdir -p $(TOP_HANDOFF) $(HANDOFF)/rqs_sorter_logs
	$(call write_views,flow/rqs_sorter/views.tcl,$(TOP_HANDOFF),$(HANDOFF)/rqs_sorter_logs,$(TOP_FINAL),$(TOP_HANDOFF_SDC), \
	  VIEW_PARASITICS=$(TOP_SIGNOFF)/parasitics VIEW_BANK_DIR=$(HANDOFF)/rqs_bank)
	$(foreach corner,$(VIEW_CORNERS),cp $(TOP_SIGNOFF)/parasitics/$(call corner_tag,$(corner)).spef \
	  $(TOP_HANDOFF)/rqs_sorter_$(corner).spef;)
	cp $(TOP_FINAL)/final.v $(TOP_HANDOFF)/rqs_sorter.v
	cp $(TOP_FINAL)/final.gds $(TOP_HANDOFF)/rqs_sorter.gds

$(filter-out %.lef,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/rqs_sorter.lef ;

handoff: $(BANK_HANDOFF_FILES) $(BANK_HANDOFF_SPEF) $(TOP_HANDOFF_FILES)

# Every view of both levels read back: the top links against the partition's abstract and slow view, and each
# corner's extraction must be sign-off's file unchanged. The partition also hands off the layout's extraction, from
# which its Liberty views are written. scan_mode has no arc in the top's views. The constraints without a mode make
# it false, because it is only set with the clocks stopped.
.PHONY: check-handoff check-handoff-bad
# $(call check_views,LEVEL,DIR,LOG,BLOCKS,MACROS,UNTIMED,SIGNOFF,LAYOUT_SPEF)
check_views = $(call pnr_script,scripts/check_handoff.tcl,$(3),HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) \
  HANDOFF_BLOCKS="$(4)" HANDOFF_MACROS="$(5)" HANDOFF_UNTIMED="$(6)" HANDOFF_SIGNOFF=$(7) HANDOFF_LAYOUT_SPEF=$(8))

check-handoff: $(BANK_HANDOFF_FILES) $(BANK_HANDOFF_SPEF) $(TOP_HANDOFF_FILES) scripts/check_handoff.tcl scripts/view_compare.tcl
	status=0; \
	$(call check_views,rqs_bank,$(HANDOFF)/rqs_bank,$(HANDOFF)/check_rqs_bank.log,,$(BANK_MACROS),,$(BANK_SIGNOFF),1) \
	  || status=1; \
	$(call check_views,rqs_sorter,$(TOP_HANDOFF), \
	  $(HANDOFF)/check_rqs_sorter.log,$(HANDOFF)/rqs_bank,fakeram_256x128,scan_mode,$(TOP_SIGNOFF),0) || status=1; \
	grep -hE '^(===|ok|FAIL|CHECK)' $(HANDOFF)/check_rqs_bank.log $(HANDOFF)/check_rqs_sorter.log; exit $$status

# The partition's views with a port and VDD cut from the abstract, a scan input tied low, a port cut from the slow
# view, a net cut from the layout's and from the fast corner's parasitics and an unknown port in the functional
# constraints must fail, and name each.
check-handoff-bad: $(BANK_HANDOFF_FILES) $(BANK_HANDOFF_SPEF) scripts/check_handoff.tcl scripts/view_compare.tcl
	rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	python3 tests/cases/handoff_bad/break.py $(HANDOFF)/rqs_bank $(HANDOFF)/bad/rqs_bank
	! $(call check_views,rqs_bank,$(HANDOFF)/bad/rqs_bank,$(HANDOFF)/bad/check.log,,$(BANK_MACROS),,$(BANK_SIGNOFF),1)
	@while read -r line; do grep -qF -- "$$line" $(HANDOFF)/bad/check.log || \
	  { echo "check_handoff missed: $$line"; exit 1; }; done < tests/cases/handoff_bad/expected.txt
	@echo "check_handoff fails on the broken views as expected"

# TOP'S VIEWS AGAINST FLAT TIMING
# Each port's boundary paths in the flat timing of both levels, at the slow and the fast corner, and the same
# paths through the top's Liberty view of that corner. The flat session also writes the one-cell netlist that
# the view is timed in.
TOP_VIEWS_CHECK := $(HANDOFF)/top_views
top_views_flat = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef FLAT_BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(1).spef \
  FLAT_BANK_SDC=$(BANK_SDC)
# $(call check_top_view,CORNER,VIEW,LOG)
check_top_view = $(call pnr_script,scripts/check_top_views.tcl,$(3),VIEWS_CORNER=$(1) VIEWS_LIBERTY=$(2) \
  VIEWS_FLAT=$(TOP_VIEWS_CHECK)/flat_$(1) FLAT_SDC=$(TOP_HANDOFF_SDC))

$(TOP_VIEWS_CHECK)/flat_%.figures $(TOP_VIEWS_CHECK)/flat_%.v: private THREADS := 4
$(TOP_VIEWS_CHECK)/flat_%.figures $(TOP_VIEWS_CHECK)/flat_%.v: $(call signoff_outputs,$(TOP_SIGNOFF)) \
    $(call signoff_outputs,$(BANK_SIGNOFF)) $(TOP_HANDOFF_SDC) $(BANK_SDC) scripts/check_top_views.tcl scripts/view_compare.tcl scripts/flat_load.tcl \
    scripts/kit_libraries.tcl
	@mkdir -p $(dir $@)
	$(call pnr_script,scripts/check_top_views.tcl,$(TOP_VIEWS_CHECK)/flat_$*.log,VIEWS_CORNER=$* \
	  VIEWS_FLAT=$(TOP_VIEWS_CHECK)/flat_$* FLAT_SDC=$(TOP_HANDOFF_SDC) \
	  $(call top_views_flat,$(call corner_tag,$*))) || { tail -20 $(TOP_VIEWS_CHECK)/flat_$*.log; exit 1; }

.PHONY: check-top-views check-top-views-bad
check-top-views check-top-views-bad: private THREADS := 4

check-top-views: $(foreach corner,slow fast,$(TOP_VIEWS_CHECK)/flat_$(corner).figures $(TOP_HANDOFF)/rqs_sorter_$(corner).lib)
	status=0; \
	for corner in slow fast; do \
	  $(call check_top_view,$$corner,$(TOP_HANDOFF)/rqs_sorter_$$corner.lib,$(TOP_VIEWS_CHECK)/$$corner.log) || status=1; \
	  grep -E '^(===|ok|FAIL|CHECK|     )' $(TOP_VIEWS_CHECK)/$$corner.log; \
	  grep -q '^CHECK PASSED' $(TOP_VIEWS_CHECK)/$$corner.log || status=1; \
	done; exit $$status

# The fast view with the slow corner's clock-to-output, a hold arc taken out and a table row cut short must fail,
# and name each.
check-top-views-bad: $(TOP_VIEWS_CHECK)/flat_fast.figures $(TOP_HANDOFF)/rqs_sorter_fast.lib \
                     $(TOP_HANDOFF)/rqs_sorter_slow.lib tests/cases/top_views_bad/break.py
	rm -rf $(TOP_VIEWS_CHECK)/bad && mkdir -p $(TOP_VIEWS_CHECK)/bad
	python3 tests/cases/top_views_bad/break.py $(TOP_HANDOFF)/rqs_sorter_fast.lib $(TOP_HANDOFF)/rqs_sorter_slow.lib \
	  $(TOP_VIEWS_CHECK)/bad/rqs_sorter_fast.lib
	! $(call check_top_view,fast,$(TOP_VIEWS_CHECK)/bad/rqs_sorter_fast.lib,$(TOP_VIEWS_CHECK)/bad/check.log)
	@while read -r line; do grep -qF -- "$$line" $(TOP_VIEWS_CHECK)/bad/check.log || \
	  { echo "check_top_views missed: $$line"; exit 1; }; done < tests/cases/top_views_bad/expected.txt
	@echo "check_top_views fails on the broken fast view as expected"

signoff: check-handoff check-handoff-bad check-top-views check-top-views-bad

# PARTITION'S VIEWS AGAINST ITS NETLIST
# Each port's boundary paths and the minimum period in the partition's sign-off netlist on sign-off's extraction,
# at the slow and the fast corner, and the same figures from the Liberty view of that corner. The netlist session
# also writes the one-cell netlist that the view is timed in.
BANK_VIEWS_CHECK := $(BANK)/signoff_views_check
# $(call check_bank_view,CORNER,VIEW,LOG)
check_bank_view = $(call pnr_script,scripts/check_bank_views.tcl,$(3),VIEWS_CORNER=$(1) VIEWS_LIBERTY=$(2) \
  VIEWS_FLAT=$(BANK_VIEWS_CHECK)/netlist_$(1) BANK_SDC=$(BANK_SDC))

$(BANK_VIEWS_CHECK)/netlist_%.figures $(BANK_VIEWS_CHECK)/netlist_%.v: private THREADS := 4
$(BANK_VIEWS_CHECK)/netlist_%.figures $(BANK_VIEWS_CHECK)/netlist_%.v: $(call signoff_outputs,$(BANK_SIGNOFF)) $(BANK_SDC) \
    scripts/check_bank_views.tcl scripts/view_compare.tcl scripts/kit_libraries.tcl
	@mkdir -p $(dir $@)
	$(call pnr_script,scripts/check_bank_views.tcl,$(BANK_VIEWS_CHECK)/netlist_$*.log,VIEWS_CORNER=$* \
	  VIEWS_FLAT=$(BANK_VIEWS_CHECK)/netlist_$* BANK_SDC=$(BANK_SDC) BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
	  BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(call corner_tag,$*).spef) || { tail -20 $(BANK_VIEWS_CHECK)/netlist_$*.log; exit 1; }

.PHONY: check-bank-views check-bank-views-bad
check-bank-views check-bank-views-bad: private THREADS := 4

check-bank-views: $(foreach corner,slow fast,$(BANK_VIEWS_CHECK)/netlist_$(corner).figures \
                  $(BANK_SIGNOFF_VIEWS)/rqs_bank_$(corner).lib)
	status=0; \
	for corner in slow fast; do \
	  $(call check_bank_view,$$corner,$(BANK_SIGNOFF_VIEWS)/rqs_bank_$$corner.lib,$(BANK_VIEWS_CHECK)/$$corner.log) || status=1; \
	  grep -E '^(===|ok|FAIL|CHECK|     )' $(BANK_VIEWS_CHECK)/$$corner.log; \
	  grep -q '^CHECK PASSED' $(BANK_VIEWS_CHECK)/$$corner.log || status=1; \
	done; exit $$status

# The fast view with its minimum period cut by a quarter, a hold arc taken out, a table row cut short and one
# output's clock-to-output 50 ps later must fail, and name each.
check-bank-views-bad: $(BANK_VIEWS_CHECK)/netlist_fast.figures $(BANK_SIGNOFF_VIEWS)/rqs_bank_fast.lib \
                      tests/cases/bank_views_bad/break.py
	rm -rf $(BANK_VIEWS_CHECK)/bad && mkdir -p $(BANK_VIEWS_CHECK)/bad
	python3 tests/cases/bank_views_bad/break.py $(BANK_SIGNOFF_VIEWS)/rqs_bank_fast.lib $(BANK_VIEWS_CHECK)/bad/rqs_bank_fast.lib
	! $(call check_bank_view,fast,$(BANK_VIEWS_CHECK)/bad/rqs_bank_fast.lib,$(BANK_VIEWS_CHECK)/bad/check.log)
	@while read -r line; do grep -qF -- "$$line" $(BANK_VIEWS_CHECK)/bad/check.log || \
	  { echo "check_bank_views missed: $$line"; exit 1; }; done < tests/cases/bank_views_bad/expected.txt
	@echo "check_bank_views fails on the broken fast view as expected"

signoff: check-bank-views check-bank-views-bad

# Every release reports the paths that the 1.2 age scan changed on its own sign-off runs.
signoff: changed-paths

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

# WORST PATHS BY CAUSE
$(BANK)/placed.paths: $(BANK)/placed.odb scripts/worst_paths.tcl
	$(call flow_script,$(BANK_CONFIG),$(BANK_WORK),scripts/worst_paths.tcl,$@.log, \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_CONSTRAINTS=$(abspath $(BANK_SDC))) || { tail -20 $@.log; exit 1; }
	sed -n '/^=== worst setup paths/,$$p' $@.log | grep -v '^Elapsed\|^Log \|^[0-9a-z_]* *[0-9]* *[0-9]* [0-9a-f]*$$' > $@

$(BANK)/final.paths: $(BANK)/final.odb $(BANK)/final.spef scripts/worst_paths.tcl
	$(call flow_script,$(BANK_CONFIG),$(BANK_WORK),scripts/worst_paths.tcl,$@.log, \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_CONSTRAINTS=$(abspath $(BANK_SDC)) REPORT_TREE=1 \
	  REPORT_SPEF=$(abspath $(BANK)/final.spef)) || { tail -20 $@.log; exit 1; }
	sed -n '/^=== worst setup paths/,$$p' $@.log | grep -v '^Elapsed\|^Log \|^[0-9a-z_]* *[0-9]* *[0-9]* [0-9a-f]*$$' > $@

# PATHS THAT RELEASE 1.2 CHANGED
# The compare loop, the scan set counter, the scan's mark and the compare stage's fresh flag at SS, on the
# layout's extraction and on sign-off's.
changed_paths = $(call pnr_script,scripts/changed_paths.tcl,$(3),PATHS_NETLIST=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(BANK_SDC)) \
  || { tail -5 $(3); exit 1; }

.PHONY: changed-paths
changed-paths: $(BANK_FINAL)/final.v $(BANK_FINAL)/final.spef $(call signoff_outputs,$(BANK_SIGNOFF)) scripts/changed_paths.tcl
	$(call changed_paths,$(BANK_FINAL)/final.v,$(BANK_FINAL)/final.spef,$(BANK)/changed_paths.layout.txt)
	$(call changed_paths,$(BANK_SIGNOFF)/layout/final.v,$(BANK_SIGNOFF)/parasitics/SS.spef,$(BANK)/changed_paths.signoff.txt)
	@for extraction in layout signoff; do \
	  echo "$$extraction's extraction:"; sed -n '/^=== changed paths/,/^$$/p' $(BANK)/changed_paths.$$extraction.txt | sed 1d; \
	done

# FLOORPLAN AND SCAN CHECK
# The checks read the flow's settings as one text, the level's settings first and the grade's after them, so that
# the last line of a name is the one that holds.
$(BANK)/flow_settings.mk: $(BANK_CONFIG_FILES)
	@mkdir -p $(dir $@)
	cat flow/rqs_bank/config.mk $(filter-out flow/rqs_bank/config.mk,$(BANK_CONFIG_FILES)) > $@

check-floorplan: $(BANK)/placed.def $(BANK)/flow_settings.mk
	CHECK_DEF=$< CHECK_CONFIG=$(BANK)/flow_settings.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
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

# PLACEMENT CHECK
# The placed partition, with its source constraints read again: no warning while they are read, no
# unconstrained endpoint, legal cells, macros on the grid inside the core and apart, and no loose supply pin.
# $(call check_place,DATABASE,LOG,EXTRA)
check_place = $(call flow_script,$(BANK_CONFIG),$(BANK_WORK),scripts/check_place.tcl,$(2), \
  CHECK_DB=$(abspath $(1)) CHECK_SDC=$(abspath $(BANK_SDC)) $(3))

$(BANK)/check_place.log: $(BANK)/placed.odb $(BANK_SDC) scripts/check_place.tcl
	$(call check_place,$<,$@.new,) || { grep -E '^(ok|FAIL|CHECK)' $@.new; tail -5 $@.new; exit 1; }
	mv $@.new $@

check-place: $(BANK)/check_place.log
	@grep -E '^(ok|FAIL|CHECK)' $<

# Each broken case must fail the check, and name its fault.
PLACE_BAD := tests/cases/place_bad
PLACE_BAD_CASES := unconstrained unmatched macros supply
check-place-bad: $(BANK)/placed.odb
	@mkdir -p $(BANK)/place_bad
	for fault in macros supply; do \
	  $(call pnr_script,$(PLACE_BAD)/$$fault.tcl,$(BANK)/place_bad/$$fault.break.log, \
	    BREAK_IN=$(abspath $<) BREAK_OUT=$(abspath $(BANK))/place_bad/$$fault.odb) \
	    || { tail -5 $(BANK)/place_bad/$$fault.break.log; exit 1; }; \
	done
	for fault in unconstrained unmatched; do \
	  ! $(call check_place,$<,$(BANK)/place_bad/$$fault.log,CHECK_EXTRA_SDC=$(abspath $(PLACE_BAD))/$$fault.sdc) \
	    || { echo "check_place passed with $(PLACE_BAD)/$$fault.sdc"; exit 1; }; \
	done
	for fault in macros supply; do \
	  ! $(call check_place,$(BANK)/place_bad/$$fault.odb,$(BANK)/place_bad/$$fault.log,) \
	    || { echo "check_place passed on the $$fault case"; exit 1; }; \
	done
	@for fault in $(PLACE_BAD_CASES); do \
	  test -s $(PLACE_BAD)/$$fault.expected || { echo "no expected lines for the $$fault case"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(BANK)/place_bad/$$fault.log || \
	    { echo "check_place missed in the $$fault case: $$line"; exit 1; }; done < $(PLACE_BAD)/$$fault.expected; \
	  echo "check_place fails on the $$fault case as expected:"; grep '^FAIL' $(BANK)/place_bad/$$fault.log | sed 's/^/  /'; \
	done

# EARLY SIGN-OFF ON THE PLACED LAYOUT
$(BANK)/early.stamp: $(BANK)/placed.def $(BANK_SDC) $(BANK_TOML) $(BANK_TOML_FILES) FORCE
	$(call stamp)

$(BANK)/early.log: $(BANK)/early.stamp
	signoff run $(BANK_TOML) --early $(BANK)/placed.def --out build/signoff_early_bank$(VARIANT_SUFFIX) > $@.new 2>&1 \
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
	python3 scripts/check_slvt.py $< $(BANK_MACROS)

# The same check on a netlist with two SLVT cells in three must fail.
check-slvt-bad:
	! python3 scripts/check_slvt.py tests/cases/slvt_bad/netlist.v > $(BANK)/check_slvt_bad.log 2>&1
	@grep -qF -- "$$(cat tests/cases/slvt_bad/expected.txt)" $(BANK)/check_slvt_bad.log || \
	  { echo "check_slvt missed: $$(cat tests/cases/slvt_bad/expected.txt)"; cat $(BANK)/check_slvt_bad.log; exit 1; }
	@echo "check_slvt fails on the bad netlist as expected"

# SRAM VIEWS FOR SIGN-OFF
# The kit's views without their placeholder clock energy, so that the SRAMs draw the power that the
# specification gives them.
BANK_MACRO_VIEWS := $(foreach name,$(BANK_MACROS),$(BANK)/macro_views/$(name).lib)
$(BANK)/macro_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

# Every sign-off run of the bank reads them, the early one too.
$(BANK)/early.log: $(BANK_MACRO_VIEWS)

# WHOLE SIGN-OFF OF THE BANK
# SIGNOFF_ARGS passes options to both levels' runs: --record after a change that moves the recorded figures,
# --release for the release bars.
# The command exits 0 for SIGNOFF OPEN, where every failure stands in signoff/pending.
bank-signoff: $(BANK)/final.def $(BANK)/final.gds $(BANK)/synth/rqs_bank.v $(BANK_MACRO_VIEWS) check-slvt check-slvt-bad
	signoff run $(BANK_TOML) $(SIGNOFF_ARGS) --out $(BANK_SIGNOFF) > $(BANK)/signoff.log 2>&1 \
	  || { tail -60 $(BANK)/signoff.log; exit 1; }
	@tail -1 $(BANK)/signoff.log

signoff: bank-signoff

# TOP LEVEL
TOP_WORK := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/rqs_sorter/base
TOP_CONFIG ?= flow/rqs_sorter/config.mk
TOP_CONFIG_FILES := $(TOP_CONFIG) $(filter-out $(TOP_CONFIG),flow/rqs_sorter/config.mk)
TOP_TOML := signoff/rqs_sorter$(VARIANT_SUFFIX).toml
TOP_TOML_FILES := $(wildcard signoff/rqs_sorter*.toml) $(if $(VARIANT),designs/rqs_sorter$(VARIANT_SUFFIX).json,design.json)
TOP_SDC := constraints/rqs_sorter.sdc
TOP_VIEWS := $(TOP)/views
# The partition's views that the top's layout reads.
TOP_BANK_VIEWS := $(BANK)/views
TOP_BANK_INSIDE := $(wildcard rtl/rqs_bank_*.sv) rtl/rqs_ram_tag.sv rtl/rqs_ram_ray.sv
TOP_RTL := $(addprefix $(SOURCES),rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv $(TOP_BANK_INSIDE),$(sort $(wildcard rtl/*.sv))))
TOP_LATER_FILES := flow/rqs_sorter/clock_spine.tcl flow/rqs_sorter/cts.tcl flow/rqs_sorter/final.tcl \
                   flow/rqs_sorter/image.tcl flow/rqs_sorter/eco.tcl flow/rqs_sorter/bumps.tcl flow/rqs_sorter/open_pins.tcl \
                   flow/rqs_sorter/views.tcl flow/rqs_sorter/partition_timing.tcl
TOP_GRADE_ONLY := flow/rqs_sorter/east_region.tcl flow/rqs_sorter/after_global_place.tcl
TOP_FLOW_FILES := $(TOP_CONFIG_FILES) $(filter-out $(TOP_LATER_FILES) $(TOP_GRADE_ONLY),$(wildcard flow/rqs_sorter/*.tcl)) \
                  flow/rqs_bank/scan_swap.tcl $(VARIANT_TOP_FLOW_FILES)
TOP_CTS_FILES := $(TOP_CONFIG_FILES) flow/rqs_sorter/clock_spine.tcl flow/rqs_sorter/cts.tcl flow/rqs_sorter/partition_timing.tcl \
                 flow/rqs_sorter/plan.tcl flow/rqs_sorter/outline.tcl
TOP_ROUTE_FILES := $(TOP_CONFIG_FILES)
TOP_ECO_FILES := $(TOP_CONFIG_FILES) flow/rqs_sorter/eco.tcl flow/rqs_sorter/partition_timing.tcl $(TOP_SDC)
TOP_FINAL_FILES := $(TOP_CONFIG_FILES) flow/rqs_sorter/final.tcl $(TOP_BANK_VIEWS)/rqs_bank.gds
TOP_VIEW_FILES := $(TOP_VIEWS)/rqs_bank.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/rqs_bank_$(corner).lib)
TOP_MACRO_LIBERTY := $(KIT_LIBERTY)/fakeram_256x128.lib $(TOP_VIEWS)/rqs_bank_slow.lib
TOP_TARGETS := $(TOP)/placed.odb $(TOP)/placed.figures $(TOP)/synth/rqs_sorter.v $(TOP_VIEWS)/rqs_bank.lef \
               $(TOP)/grid.odb $(TOP)/early.log $(TOP)/placed.def $(TOP)/cts.odb $(TOP)/grt.odb $(TOP)/routed.odb \
               $(TOP)/final.odb $(TOP)/final.def $(TOP)/eco.odb $(TOP)/bumps.toml

.PHONY: top top-views top-synth top-floorplan top-place top-report top-early top-cts top-grt top-route top-eco \
        top-final
all: top
top: top-final top-report top-early

# The top runs on four threads; private keeps the setting off the partition's stages that it waits for.
$(TOP_TARGETS): private THREADS := 4

# TOP PARTITION VIEWS
# The partition's hand-off views, with its abstract opened at the south pins, which the abstract covers.
$(TOP)/views.stamp: $(filter %.lef %.lib,$(patsubst $(BANK_VIEWS)/%,$(TOP_BANK_VIEWS)/%,$(BANK_VIEW_FILES))) \
                    flow/rqs_sorter/open_pins.tcl FORCE
	$(call stamp)

$(TOP_VIEWS)/rqs_bank.lef: $(TOP)/views.stamp
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	tclsh flow/rqs_sorter/open_pins.tcl $(TOP_BANK_VIEWS)/rqs_bank.lef $@.new > $(TOP_VIEWS)/open_pins.log 2>&1 || { cat $(TOP_VIEWS)/open_pins.log; exit 1; }
	for corner in slow typical fast; do cp $(TOP_BANK_VIEWS)/rqs_bank_$$corner.lib $(TOP_VIEWS)/; done
	mv $@.new $@

$(filter-out %.lef,$(TOP_VIEW_FILES)): $(TOP_VIEWS)/rqs_bank.lef ;

top-views: $(TOP_VIEWS)/rqs_bank.lef

# TOP SYNTHESIS
# The partitions are black boxes, timed by their slow view.
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBERTY) $(SYNTH_SCRIPT) $(VARIANT_FILES) FORCE
	$(call stamp)

$(TOP)/synth/rqs_sorter.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize,rqs_sorter,$(TOP)/synth,$(TOP_SDC),rst_n presetn,$(TOP_RTL),$(TOP_MACRO_LIBERTY),rqs_bank) \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }

top-synth: $(TOP)/synth/rqs_sorter.v

# TOP FLOORPLAN, GRID AND SCAN SWAP
$(TOP)/floorplan.stamp: $(TOP)/synth/rqs_sorter.v $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(TOP)/grid.odb: $(TOP)/floorplan.stamp
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/rqs_sorter.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_WORK),rqs_sorter,do-1_synth do-floorplan) > $(TOP)/floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_4_floorplan_pdn.odb $@

top-floorplan: $(TOP)/grid.odb

# TOP PLACEMENT AND SCAN STITCH
$(TOP)/place.stamp: $(TOP)/grid.odb $(TOP_FLOW_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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

# TOP CLOCK TREE
$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_CTS_FILES) $(TOP_VIEW_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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

# TOP GLOBAL ROUTE
$(TOP)/grt.stamp: $(TOP)/cts.odb $(TOP_ROUTE_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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

# TOP DETAILED ROUTE AND FILLER CELLS
$(TOP)/route.stamp: $(TOP)/grt.odb $(TOP_ROUTE_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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

# TOP ECO ON THE ROUTED LAYOUT
# A scripted repair of the routed database on its own extraction, which mends what the global route's
# estimate left: hold between gated branches above all.
$(TOP)/eco.stamp: $(TOP)/routed.odb $(TOP_ECO_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/6_*
	cp $(TOP)/routed.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),flow/rqs_sorter/eco.tcl,$(TOP)/eco.log)
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP)/eco.sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $@

$(TOP)/eco.sdc: $(TOP)/eco.odb ;

top-eco: $(TOP)/eco.odb

# TOP FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The partitions' GDS is merged into the top's.
$(TOP)/final.stamp: $(TOP)/eco.odb $(TOP_FINAL_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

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

# TOP ROUTED PICTURE
# Clock wires only, in 64 colours, small enough to keep with the run records.
$(TOP)/routed.png: $(TOP)/final.def flow/rqs_sorter/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $@).full.png VIEW_DIR=$(TOP_VIEWS) IMAGE_RESOLUTION=0.2 \
	  IMAGE_CLOCK_ONLY=1 openroad -exit -no_splash flow/rqs_sorter/image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# TOP PLACED TIMING AND FIGURES
$(TOP)/placed.figures: $(TOP)/placed.odb
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),tools/report_place.tcl,$(TOP)/placed.report, \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FIGURES=$(abspath $@))

top-report: $(TOP)/placed.figures

$(TOP)/placed.paths: $(TOP)/placed.odb scripts/worst_paths.tcl
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),scripts/worst_paths.tcl,$@.log, \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_CONSTRAINTS=$(abspath $(TOP_SDC))) || { tail -20 $@.log; exit 1; }
	sed -n '/^=== worst setup paths/,$$p' $@.log | grep -v '^Elapsed\|^Log \|^[0-9a-z_]* *[0-9]* *[0-9]* [0-9a-f]*$$' > $@

$(TOP)/final.paths: $(TOP)/final.odb $(TOP)/final.spef scripts/worst_paths.tcl
	$(call flow_script,$(TOP_CONFIG),$(TOP_WORK),scripts/worst_paths.tcl,$@.log, \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_CONSTRAINTS=$(abspath $(TOP_SDC)) REPORT_TREE=1 \
	  REPORT_SPEF=$(abspath $(TOP)/final.spef)) || { tail -20 $@.log; exit 1; }
	sed -n '/^=== worst setup paths/,$$p' $@.log | grep -v '^Elapsed\|^Log \|^[0-9a-z_]* *[0-9]* *[0-9]* [0-9a-f]*$$' > $@

# TOP EARLY SIGN-OFF ON THE SYNTHESIZED NETLIST
$(TOP)/early.stamp: $(TOP)/synth/rqs_sorter.v $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_TOML) $(TOP_TOML_FILES) FORCE
	$(call stamp)

$(TOP)/early.log: $(TOP)/early.stamp
	signoff run $(TOP_TOML) --early $(TOP)/synth/rqs_sorter.v --out build/signoff_early_top$(VARIANT_SUFFIX) \
	  > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	mv $@.new $@

top-early: $(TOP)/early.log
	@tail -2 $<

# TOP SUPPLY BUMPS
# The feed points in the sign-off configuration must be the ones that the final layout's straps give.
$(TOP)/bumps.toml: $(TOP)/final.odb flow/rqs_sorter/bumps.tcl
	$(call pnr_script,flow/rqs_sorter/bumps.tcl,$@.log,BUMP_DATABASE=$< BUMP_OUT=$@.new) || { tail -5 $@.log; exit 1; }
	mv $@.new $@

TOP_BUMPS_TOML ?= signoff/rqs_sorter_128_buckets.toml
.PHONY: top-bumps
top-bumps: $(TOP)/bumps.toml
	@grep '^sources\.' $(TOP_BUMPS_TOML) | diff -q - $< > /dev/null || \
	  { echo "the power sources in $(TOP_BUMPS_TOML) differ from $<"; exit 1; }
	@grep '^bumps:' $<.log

# TOP FLOORPLAN CHECK
TOP_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: check-top-floorplan check-top-floorplan-bad
$(TOP)/flow_settings.mk: $(TOP_CONFIG_FILES)
	@mkdir -p $(dir $@)
	cat flow/rqs_sorter/config.mk $(filter-out flow/rqs_sorter/config.mk,$(TOP_CONFIG_FILES)) > $@

check-top-floorplan: $(TOP)/final.def $(TOP_VIEWS)/rqs_bank.lef $(TOP)/flow_settings.mk
	python3 scripts/check_top_floorplan.py $< $(TOP_VIEWS)/rqs_bank.lef $(TOP_SRAM_LEF) $(TOP)/flow_settings.mk \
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

# SLVT SHARE OF THE TOP ALONE AND OF BOTH LEVELS
# The top's own cells, then the top's netlist with the partition's four times over, counted by the partition's
# own check. vt-share lists where each level's LVT and SLVT cells are.
.PHONY: check-slvt-top check-slvt-all vt-share
check-slvt-top: $(TOP)/final.v
	python3 scripts/check_slvt.py $< rqs_bank fakeram_256x128

vt-share: $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v scripts/vt_share.py
	python3 scripts/vt_share.py $(BANK_VIEWS)/rqs_bank.v > $(TOP)/vt_share.txt
	python3 scripts/vt_share.py $(TOP)/final.v >> $(TOP)/vt_share.txt
	@cat $(TOP)/vt_share.txt

check-slvt-all: $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v
	cat $(TOP)/final.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v \
	  $(BANK_VIEWS)/rqs_bank.v > $(TOP)/all_levels.v
	python3 scripts/check_slvt.py $(TOP)/all_levels.v rqs_bank fakeram_256x128 $(BANK_MACROS)

# SIMULATIONS OF THE ASSEMBLED NETLISTS
# The kit's cell models are written for one flavour; the other two are copies renamed at run time, without
# the shared primitives.
TOP_SIM := $(TOP)/sim
TOP_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
TOP_SIM_MODELS := models/fakeram_256x128.sv $(foreach name,$(BANK_MACROS),models/$(name).sv)

$(TOP_SIM)/cells.v: $(TOP_CELL_MODELS)
	mkdir -p $(TOP_SIM)
	cat $^ > $@.new
	for flavour in L SL; do \
	  cat $^ | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.new; \
	done
	mv $@.new $@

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

# The long resets, then the power-up case with both resets at their minimum length and 16 requests waiting.
check-reset-x: $(TOP_SIM)/cells.v $(TOP)/final.v $(SOURCES)scripts/reset_x_tb.sv
	$(call assembled,$(TOP_SIM)/reset.f,$(TOP)/final.v,$(SOURCES)scripts/reset_x_tb.sv)
	$(call simulate_netlist,$(TOP_SIM)/reset.f,reset_x_tb,) > $(TOP_SIM)/reset.log 2>&1 \
	  || { grep -v 'names an instance' $(TOP_SIM)/reset.log | tail -20; exit 1; }
	@grep 'RESET PASS' $(TOP_SIM)/reset.log
	$(call simulate_netlist,$(TOP_SIM)/reset.f,reset_x_tb,+power_up) > $(TOP_SIM)/reset_power_up.log 2>&1 \
	  || { grep -v 'names an instance' $(TOP_SIM)/reset_power_up.log | tail -20; exit 1; }
	@grep 'RESET PASS' $(TOP_SIM)/reset_power_up.log

# u_bank0 with its reset cut must leave its outputs unknown.
check-reset-x-bad: $(TOP_SIM)/cells.v $(TOP)/final.v $(SOURCES)scripts/reset_x_tb.sv
	python3 tests/cases/reset_x_bad/break.py $(TOP)/final.v $(TOP_SIM)/bad_reset.v
	$(call assembled,$(TOP_SIM)/bad_reset.f,$(TOP_SIM)/bad_reset.v,$(SOURCES)scripts/reset_x_tb.sv)
	! $(call simulate_netlist,$(TOP_SIM)/bad_reset.f,reset_x_tb,) > $(TOP_SIM)/bad_reset.log 2>&1
	@grep -qF -- "$$(cat tests/cases/reset_x_bad/expected.txt)" $(TOP_SIM)/bad_reset.log || \
	  { echo "reset check missed: $$(cat tests/cases/reset_x_bad/expected.txt)"; exit 1; }
	@echo "reset check fails on the broken netlist as expected"

# FLAT TIMING OF BOTH LEVELS
# Both levels' netlists and extracted parasitics, a session for each corner and mode, on four threads. They are
# the whole sign-off runs' by default. FLAT_FROM=final takes the layouts' own final files, whose single extraction
# serves both corners, so the check can run before the sign-off folders are refreshed. Each log is kept whether
# its session passes or not, since the bus table reads it too.
FLAT_FROM ?= signoff
FLAT := $(TOP_FINAL)/flat
# The partition's minimum period is also held to its view.
FLAT_BANK_VIEWS ?= 1
ifeq ($(FLAT_FROM),final)
flat_inputs = FLAT_TOP_NETLIST=$(TOP_FINAL)/final.v FLAT_BANK_NETLIST=$(BANK_FINAL)/final.v \
  FLAT_TOP_SPEF=$(TOP_FINAL)/final.spef FLAT_BANK_SPEF=$(BANK_FINAL)/final.spef
flat_files := $(addprefix $(TOP_FINAL)/final.,v spef) $(addprefix $(BANK_FINAL)/final.,v spef)
else ifeq ($(FLAT_FROM),signoff)
flat_inputs = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef FLAT_BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(1).spef
flat_files := $(call signoff_outputs,$(TOP_SIGNOFF)) $(call signoff_outputs,$(BANK_SIGNOFF))
else
$(error FLAT_FROM is signoff or final, not $(FLAT_FROM))
endif
# $(call flat_timing,CORNER,MODE,LOG,EXTRA)
flat_timing = $(call pnr_script,scripts/flat_timing.tcl,$(3),FLAT_CORNER=$(1) FLAT_MODE=$(2) \
  $(call flat_inputs,$(if $(filter slow,$(1)),SS,FF)) FLAT_SDC=$(TOP_SDC) FLAT_BANK_SDC=$(BANK_SDC) \
  $(if $(and $(FLAT_BANK_VIEWS),$(filter func,$(2))),FLAT_BANK_LIBERTY=$(BANK_SIGNOFF_VIEWS)/rqs_bank_$(1).lib) $(4))
FLAT_LOGS := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT)/$(corner).$(mode).log))

$(FLAT)/inputs.stamp: $(flat_files) $(TOP_SDC) $(BANK_SDC) scripts/flat_timing.tcl scripts/flat_load.tcl \
                      scripts/kit_libraries.tcl $(if $(FLAT_BANK_VIEWS),$(BANK_SIGNOFF_LIBS)) FORCE
	$(call stamp,$(FLAT_FROM))

$(FLAT_LOGS): private THREADS := 4
$(FLAT_LOGS): $(FLAT)/%.log: $(FLAT)/inputs.stamp
	$(call flat_timing,$(basename $*),$(subst .,,$(suffix $*)),$@.new,) || true
	mv $@.new $@

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing-bad: private THREADS := 4

# A log that does not end in CHECK PASSED fails, whatever the exit status.
check-flat-timing: $(FLAT_LOGS)
	@status=0; for log in $(FLAT_LOGS); do \
	  grep -E '^(ok|FAIL)' $$log; grep -q '^CHECK PASSED' $$log || status=1; \
	done; exit $$status

# Half a period more setup uncertainty must fail, and so must a budget cut below its share and partition pins
# that no path reaches.
check-flat-timing-bad: $(FLAT)/inputs.stamp
	! $(call flat_timing,slow,func,$(FLAT)/bad.log,FLAT_EXTRA_SDC=tests/cases/flat_timing_bad/uncertainty.sdc)
	@grep -qF -- "$$(cat tests/cases/flat_timing_bad/expected.txt)" $(FLAT)/bad.log || \
	  { echo "flat timing missed: $$(cat tests/cases/flat_timing_bad/expected.txt)"; exit 1; }
	! $(call flat_timing,slow,func,$(FLAT)/bad_budget.log,FLAT_BANK_SDC=tests/cases/flat_budget_bad/rqs_bank.sdc \
	  FLAT_EXTRA_SDC=tests/cases/flat_budget_bad/no_path.sdc)
	@while read -r line; do grep -qF -- "$$line" $(FLAT)/bad_budget.log || \
	  { echo "flat timing missed: $$line"; exit 1; }; done < tests/cases/flat_budget_bad/expected.txt
	@echo "flat timing fails with the extra uncertainty, the cut budget and the pins without a path as expected"

# BUS TABLE
# Each final database is traced in a session of its own. The table joins the traces with check-flat-timing's
# own logs, passed or failed, so that its slacks rest on the same netlists and extraction. It is committed with
# its generator; BUS_TABLE names another file to write.
BUS := $(TOP_FINAL)/bus
BUS_TABLE ?= doc/bus_table_$(subst .,_,$(RELEASE)).rst
BUS_RELEASE ?= $(RELEASE)
# $(call bus_trace,DATABASE,TRACE)
bus_trace = mkdir -p $(dir $(2)) && $(call pnr_script,scripts/bus_table.tcl,$(2).log,BUS_DATABASE=$(1) BUS_DUMP=$(2)) \
  || { tail -5 $(2).log; exit 1; }
bus_table = python3 scripts/bus_table.py --top $(BUS)/rqs_sorter.json --bank $(2) --logs $(1) --out $(3) \
  --release $(BUS_RELEASE)

$(BUS)/rqs_sorter.json $(BUS)/rqs_bank.json: private THREADS := 4

$(BUS)/rqs_sorter.json: $(TOP_FINAL)/final.odb scripts/bus_table.tcl
	$(call bus_trace,$<,$@)

$(BUS)/rqs_bank.json: $(BANK_FINAL)/final.odb scripts/bus_table.tcl
	$(call bus_trace,$<,$@)

.PHONY: bus-table check-bus-table-bad
bus-table: $(BUS)/rqs_sorter.json $(BUS)/rqs_bank.json $(FLAT_LOGS) scripts/bus_table.py
	$(call bus_table,$(FLAT),$(BUS)/rqs_bank.json,$(BUS_TABLE))

handoff: bus-table

# A missing station, an unreadable hop line and a log without its hop section or an input's name must each fail.
check-bus-table-bad: bus-table
	rm -rf $(TOP_FINAL)/bus_bad
	python3 tests/cases/bus_table_bad/break.py $(BUS)/rqs_bank.json $(FLAT) $(TOP_FINAL)/bus_bad
	! $(call bus_table,$(FLAT),$(TOP_FINAL)/bus_bad/rqs_bank.json,$(TOP_FINAL)/bus_bad/table.rst) > $(TOP_FINAL)/bus_bad.log 2>&1
	for case in unparsed no_section no_input; do \
	  ! $(call bus_table,$(TOP_FINAL)/bus_bad/$$case,$(BUS)/rqs_bank.json,$(TOP_FINAL)/bus_bad/table.rst) \
	    >> $(TOP_FINAL)/bus_bad.log 2>&1 || exit 1; \
	done
	@while read -r line; do grep -qF -- "$$line" $(TOP_FINAL)/bus_bad.log || \
	  { echo "bus table missed: $$line"; exit 1; }; done < tests/cases/bus_table_bad/expected.txt
	@echo "bus table fails on the missing station, the unreadable hop line, the missing section and input as expected"

# WHOLE SIGN-OFF OF THE TOP
# After the partition's whole run, whose verdict the levels check reads. The command exits 0 for SIGNOFF OPEN,
# where every failure stands in signoff/pending; the project's own checks follow.
.PHONY: top-signoff top-checks
top-signoff: bank-signoff $(TOP)/final.def $(TOP)/final.gds $(TOP)/synth/rqs_sorter.v top-bumps $(BANK_SIGNOFF_LIBS)
	signoff run $(TOP_TOML) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF) > $(TOP)/signoff.log 2>&1 \
	  || { tail -60 $(TOP)/signoff.log; exit 1; }
	@tail -1 $(TOP)/signoff.log

top-checks: check-top-floorplan check-top-floorplan-bad check-slvt-top check-slvt-all vt-share check-scan-shift check-scan-shift-bad \
            check-reset-x check-reset-x-bad check-flat-timing check-flat-timing-bad check-bus-table-bad

signoff: top-signoff top-checks

# TESTBENCH
include tb/tb.mk
ifneq ($(VARIANT),)
TB_BUILD := build/tb$(VARIANT_SUFFIX)
TB_PERIOD_NS := $(VARIANT_TB_PERIOD_NS)
endif

# SURVIVOR TRACES
# The survivors of a release's mutant draws, each a patch on the release's copy of the sources in one bank and in
# all four, traced at every sorter port at every clk and pclk edge of every run of the release's design files.
# make trace-survivors, with or without GRADE=900mhz, traces release 2.1's on the grade's copy at 1.111 ns
# (tests/cases/survivors). make DERIVATIVE=64 trace-survivors traces release 3.1's on the derivative's copy at
# 1.25 ns (tests/cases/survivors_64, where the APB mutant exists once), with the APB start and snapshot compiled
# into the trace. Two builds of the unchanged copy give the reference, and they must trace alike at the release's
# clk period. Two bench builds of two jobs each run at once, compiled without optimization, which builds the copies
# far faster than it slows their runs. Each form takes about seven minutes, and make signoff leaves both out.
.PHONY: trace-survivors trace-survivors-bad
TRACE_VERILATOR := $(subst -j $(TB_THREADS) --build-jobs $(TB_THREADS),-j 2 --build-jobs 2,$(subst -O1,-O0,$(TB_VERILATOR)))
TRACE_BAD_PERIOD := 1.0

ifeq ($(DERIVATIVE),64)
TRACE_BUILD := build/trace_64
TRACE_SOURCES := build/derivative_64/src
TRACE_MUTANTS := tests/cases/survivors_64
TRACE_OPTIONS := --designs designs/rqs_sorter_64.json designs/rqs_bank_64.json --period-ns 1.25 \
  --watch issue_count=read_count_q ray_read_enable=ray0_read_data apb_start=start@pclk,snapshot@pclk
TRACE_COPY := $(MAKE) --no-print-directory DERIVATIVE=64 derivative-sources
TRACE_VERILATOR += -DRQS_TRACE_APB
TRACE_BAD_RUN := test-latency
else
TRACE_BUILD := build/trace
TRACE_SOURCES := build/grade_900mhz/src
TRACE_MUTANTS := tests/cases/survivors
TRACE_OPTIONS := --designs designs/rqs_sorter_900mhz.json designs/rqs_bank_900mhz.json --period-ns 1.111 \
  --watch ray_write_clock=ray2_write_word,ray2_read_data issue_count=read_count_q ray_read_enable=ray0_read_data
TRACE_COPY := $(MAKE) --no-print-directory GRADE=900mhz grade-sources
TRACE_BAD_RUN := test-latency_period_ns-1.111
endif

trace-survivors:
	$(TRACE_COPY)
	python3 scripts/trace_survivors.py all --sources $(TRACE_SOURCES) --mutants $(TRACE_MUTANTS) $(TRACE_OPTIONS) \
	  --out $(TRACE_BUILD) --verilator '$(TRACE_VERILATOR)' --builds 2 --runs 3

# The latency run's traces, copied with six of them broken, must fail the comparison with every reason listed,
# and so must the reference at a clk period that no release uses.
trace-survivors-bad:
	python3 tests/cases/survivors/break.py $(TRACE_BUILD) $(TRACE_BUILD)/bad $(TRACE_MUTANTS) $(TRACE_BAD_RUN)
	python3 scripts/trace_survivors.py compare --mutants $(TRACE_MUTANTS) $(TRACE_OPTIONS) --period-ns $(TRACE_BAD_PERIOD) \
	  --out $(TRACE_BUILD)/bad --runs-matching '^$(TRACE_BAD_RUN)$$' \
	  > $(TRACE_BUILD)/bad/compare.log; test $$? -eq 1 || { echo "the comparison passed the broken traces"; exit 1; }
	@while read -r line; do grep -qF "$$line" $(TRACE_BUILD)/bad/compare.log || \
	  { echo "the comparison missed: $$line"; exit 1; }; done < $(TRACE_MUTANTS)/expected_bad.txt
	@echo "trace-survivors-bad: every broken trace failed the comparison"

# The bench on a copy of the bank whose insert compare lets a bucket take one ray past the threshold. The held-bank
# threshold cases of directed_b, run alone, must fail on it with the scoreboard's bound at both grades' periods.
FILL_BAD := build/tb_fill_bad
FILL_BAD_PERIODS := 1.25 1.111

.PHONY: check-bench-fill-bad
check-bench-fill-bad: TB_RTL = rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv rtl/rqs_bank_compare.sv,$(sort $(wildcard rtl/*.sv))) \
  $(FILL_BAD)/rtl/rqs_bank_compare.sv
check-bench-fill-bad:
	rm -rf $(FILL_BAD)/rtl $(FILL_BAD)/logs && mkdir -p $(FILL_BAD)/logs
	cp --parents rtl/rqs_bank_compare.sv $(FILL_BAD)/
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(FILL_BAD) < tests/cases/bench_fill_bad/fill_one_over.patch
	$(call tb_build,$(FILL_BAD),rtl/rqs_pkg.sv)
	@status=0; for period in $(FILL_BAD_PERIODS); do \
	  log=$(FILL_BAD)/logs/held_banks_$$period.log; \
	  $(FILL_BAD)/obj/Vrqs_tb +test=held_banks +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  line=$$(grep -m 1 'holds [0-9]* rays above the threshold' $$log); \
	  case "$$last" in \
	    "BENCH FAIL"*) if [ -n "$$line" ]; then echo "fails at $$period ns as expected: $$line"; \
	                   else echo "FAIL  no list above the threshold at $$period ns ($$log)"; status=1; fi ;; \
	    *) echo "FAIL  held_banks at $$period ns ended with: $$last ($$log)"; status=1 ;; \
	  esac; \
	done; exit $$status

ifeq ($(VARIANT),)
signoff: check-bench-fill-bad check-bench-age-scan-bad
endif

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
$(BANK)/equiv.stamp: $(BANK)/placed.odb $(BANK_RTL) tools/equiv.tcl FORCE
	$(call stamp)

$(BANK)/equiv.log: $(BANK)/equiv.stamp
	$(call equiv,rqs_bank,$(BANK)/placed.odb,$(BANK)/synth/stages,$(BANK)/equiv,$(BANK_RTL)) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

equiv: $(BANK)/equiv.log
	@cat $<

# TOOLS ON THE MACHINE
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad yosys tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# LANDING CHECKS
# Every landing runs the bench, its coverage and its mutants on the RTL, the
# partition's flow through placement with its placement check, equivalence proof and floorplan check, the broken
# cases of both checks, and the early sign-off of both levels.
.PHONY: ci ci-bench ci-mutants
ci: check-tools ci-bench ci-mutants place equiv early check-floorplan check-floorplan-bad check-place-bad top-early

ci-bench:
	signoff run signoff/rqs_sorter.toml --only lock,design,bench,coverage --out build/ci/rqs_sorter_bench
	signoff run signoff/rqs_bank.toml --only lock,design,bench --out build/ci/rqs_bank_bench

ci-mutants: ci-bench
	signoff run signoff/rqs_sorter.toml --only mutants --out build/ci/rqs_sorter_mutants
	signoff run signoff/rqs_bank.toml --only mutants --out build/ci/rqs_bank_mutants

# GRADE AND DERIVATIVE
# make, make signoff, make handoff and make ci take the 900 MHz grade and the 64-bucket derivative too, each in a
# make of its own after the 800 MHz design's, the derivative's after the grade's. Plain make runs each variant's
# whole default goal there, which holds its sign-off.
ifeq ($(VARIANT),)
.PHONY: grade grade-signoff grade-handoff grade-ci derivative derivative-signoff derivative-handoff derivative-ci
grade grade-signoff grade-handoff grade-ci: VARIANT_MAKE = $(MAKE) --no-print-directory GRADE=900mhz
derivative derivative-signoff derivative-handoff derivative-ci: VARIANT_MAKE = $(MAKE) --no-print-directory DERIVATIVE=64
derivative: grade
derivative-signoff: grade-signoff
derivative-handoff: grade-handoff

grade derivative:
	$(VARIANT_MAKE) all

grade-signoff derivative-signoff:
	$(VARIANT_MAKE) $(if $(filter all,$(or $(MAKECMDGOALS),all)),all,signoff)

grade-handoff derivative-handoff:
	$(VARIANT_MAKE) handoff

grade-ci derivative-ci:
	$(VARIANT_MAKE) ci-variant

signoff: grade-signoff derivative-signoff
ci: grade-ci derivative-ci
handoff: grade-handoff derivative-handoff
else
.PHONY: ci-variant
ci-variant: place equiv early check-floorplan check-place top-early
	signoff run $(TOP_TOML) --only lock,design,bench --out build/ci/rqs_sorter$(VARIANT_SUFFIX)_bench
	signoff run $(BANK_TOML) --only lock,design,bench --out build/ci/rqs_bank$(VARIANT_SUFFIX)_bench
endif
