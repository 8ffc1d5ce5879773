# RELEASE 1.1 ECO
# Kept as built: the Makefile of commit 8daa8e1 includes this file and runs it, and no later one does.
# The 1.0 sources and rules stay as they are. The patches in eco/ are applied to a copy of the sources under
# build/, whose RTL is synthesized again, and the changed registers' fan-in cones are taken into the top's 1.0
# final database. The partitions are not touched.
ECO := build/rqs_sorter_eco
ECO_SRC := $(ECO)/src
ECO_WORK := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/rqs_sorter/base
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) scripts/reset_x_tb.sv scripts/scan_shift_tb.sv \
              scripts/sorter_ports.svh design.json
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources eco-synth eco-cones eco-layout eco-final eco-signoff eco-checks eco-bench

# PATCHED SOURCES
$(ECO)/src.stamp: $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(call stamp)

$(ECO_SRC)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)

$(ECO_TOP_RTL): $(ECO_SRC)/design.json ;

eco-sources: $(ECO_SRC)/design.json

include eco/bench.mk

# SYNTHESIS OF THE PATCHED RTL
# The same script, constraints and views as the 1.0 top. Its netlist is the ECO's reference in sign-off.
$(ECO)/synth.stamp: $(ECO_SRC)/design.json $(TOP_SDC) $(TOP_MACRO_LIBERTY) $(SYNTH_SCRIPT) FORCE
	$(call stamp)

$(ECO)/synth/rqs_sorter.v: private THREADS := 4
$(ECO)/synth/rqs_sorter.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,rqs_sorter,$(ECO)/synth,$(TOP_SDC),rst_n presetn,$(ECO_TOP_RTL),$(TOP_MACRO_LIBERTY),rqs_bank) \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }

eco-synth: $(ECO)/synth/rqs_sorter.v

# CONES OF THE CHANGED REGISTERS
# The patched netlist against the 1.0 final netlist, whose nets are the database's.
ECO_LIBERTY := $(foreach flavour,L R SL,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_,AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz OA_$(flavour)VT_SS_nldm_211120.lib.gz SEQ_$(flavour)VT_SS_nldm_220123.lib \
  SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz))

$(ECO)/cones.tcl: $(TOP)/final.v $(ECO)/synth/rqs_sorter.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(TOP)/final.v $(ECO)/synth/rqs_sorter.v --tcl $@.new \
	  --report $(ECO)/cones.txt --liberty $(ECO_LIBERTY) > $(ECO)/cones.log 2>&1 || { cat $(ECO)/cones.log; exit 1; }
	mv $@.new $@

eco-cones: $(ECO)/cones.tcl
	@cat $(ECO)/cones.txt

# ECO ON THE 1.0 FINAL DATABASE
# New gates in free sites, dead gates removed, and only the nets whose pins changed routed again. The changed
# register inputs keep a hold margin, in ps at the layout tool's extraction, by a buffer where needed.
CHANGE_HOLD_MARGIN := 10
CHANGE_HOLD_BUFFER := BUFx2_ASAP7_75t_R
CHANGE_TOP_LAYER := M5

$(ECO)/layout.stamp: $(TOP)/final.odb $(TOP)/final.sdc $(ECO)/cones.tcl flow/rqs_sorter_eco/eco_change.tcl \
                     $(TOP_CONFIG) FORCE
	$(call stamp,$(FLOW_OPTIONS) $(CHANGE_HOLD_MARGIN) $(CHANGE_HOLD_BUFFER) $(CHANGE_TOP_LAYER))

$(ECO)/eco.odb: private THREADS := 4
$(ECO)/eco.odb: $(ECO)/layout.stamp
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS)
	cp $(TOP)/final.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP)/final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow_script,$(TOP_CONFIG),$(ECO_WORK),flow/rqs_sorter_eco/eco_change.tcl,$(ECO)/eco.log, \
	  ECO_CONES=$(abspath $(ECO)/cones.tcl) TOP_CONSTRAINTS=$(abspath $(TOP_SDC)) \
	  CHANGE_HOLD_MARGIN=$(CHANGE_HOLD_MARGIN) CHANGE_HOLD_BUFFER=$(CHANGE_HOLD_BUFFER) \
	  CHANGE_TOP_LAYER=$(CHANGE_TOP_LAYER)) || { tail -30 $(ECO)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO)/eco.sdc
	cp $(ECO_RESULTS)/5_4_eco.odb $@

$(ECO)/eco.sdc: $(ECO)/eco.odb ;

eco-layout: $(ECO)/eco.odb

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# As the 1.0 top's final stage, with the same partition views and GDS.
$(ECO)/final.stamp: $(ECO)/eco.odb $(TOP_FINAL_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(ECO)/final.odb: private THREADS := 4
$(ECO)/final.odb: $(ECO)/final.stamp
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO)/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO)/eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow,$(TOP_CONFIG),$(ECO_WORK),rqs_sorter,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) \
	  > $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO)/final.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/final.spef
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO)/final.v $(ECO)/final.sdc $(ECO)/final.gds $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/%.def: $(ECO)/%.odb
	$(call pnr_script,tools/stage_views.tcl,$@.log,STAGE_DB=$< STAGE_DEF=$@)

# The changed area of the west end: 1.0 cells grey, removed ones blue, new ones red.
$(ECO)/eco.png: $(TOP)/final.def $(ECO)/final.def flow/rqs_sorter_eco/image.py
	python3 flow/rqs_sorter_eco/image.py $(TOP)/final.def $(ECO)/final.def $(FLOW_HOME)/platforms/asap7/lef \
	  $(ECO)/eco.svg 6 0 18 12
	convert $(ECO)/eco.svg -colors 16 PNG8:$@

eco-final: $(ECO)/final.odb $(ECO)/final.def $(ECO)/eco.png

# CHECKS OF THE ECO TOP
# The project's own checks of the 1.0 top, run again on the ECO top with the same partition views.
ECO_SIM := $(ECO)/sim

.PHONY: eco-check-floorplan eco-check-slvt eco-check-scan-shift eco-check-reset-x eco-check-reset-x-bad
eco-check-floorplan: $(ECO)/final.def $(TOP_VIEWS)/rqs_bank.lef $(TOP)/flow_settings.mk
	python3 scripts/check_top_floorplan.py $< $(TOP_VIEWS)/rqs_bank.lef $(TOP_SRAM_LEF) $(TOP)/flow_settings.mk \
	  > $(ECO)/check_floorplan.log 2>&1 || { cat $(ECO)/check_floorplan.log; exit 1; }
	@cat $(ECO)/check_floorplan.log

eco-check-slvt: $(ECO)/final.v $(BANK_VIEWS)/rqs_bank.v
	cat $(ECO)/final.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v $(BANK_VIEWS)/rqs_bank.v \
	  $(BANK_VIEWS)/rqs_bank.v > $(ECO)/all_levels.v
	python3 scripts/check_slvt.py $(ECO)/all_levels.v rqs_bank fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64

$(ECO_SIM)/chains.args: $(ECO)/final.v $(BANK_VIEWS)/rqs_bank.v scripts/scan_chains.py
	mkdir -p $(ECO_SIM)
	python3 scripts/scan_chains.py $(ECO)/final.v $(BANK_VIEWS)/rqs_bank.v > $@.new 2> $(ECO_SIM)/chains.log \
	  || { cat $(ECO_SIM)/chains.log; exit 1; }
	mv $@.new $@

eco-check-scan-shift: $(TOP_SIM)/cells.v $(ECO_SIM)/chains.args
	$(call assembled,$(ECO_SIM)/scan.f,$(ECO)/final.v,$(ECO_SRC)/scripts/scan_shift_tb.sv)
	$(call simulate_netlist,$(ECO_SIM)/scan.f,scan_shift_tb,$$(cat $(ECO_SIM)/chains.args)) > $(ECO_SIM)/scan.log 2>&1 \
	  || { grep -v 'names an instance' $(ECO_SIM)/scan.log | tail -20; exit 1; }
	@cat $(ECO_SIM)/chains.log
	@grep 'SCAN PASS' $(ECO_SIM)/scan.log

# The patched check expects the 1.1 reset values, so the 1.0 netlist must fail it.
eco-check-reset-x: $(TOP_SIM)/cells.v $(ECO)/final.v $(ECO_SRC)/design.json
	mkdir -p $(ECO_SIM)
	$(call assembled,$(ECO_SIM)/reset.f,$(ECO)/final.v,$(ECO_SRC)/scripts/reset_x_tb.sv)
	$(call simulate_netlist,$(ECO_SIM)/reset.f,reset_x_tb,) > $(ECO_SIM)/reset.log 2>&1 \
	  || { grep -v 'names an instance' $(ECO_SIM)/reset.log | tail -20; exit 1; }
	@grep 'RESET PASS' $(ECO_SIM)/reset.log

eco-check-reset-x-bad: $(TOP_SIM)/cells.v $(TOP)/final.v $(ECO_SRC)/design.json
	mkdir -p $(ECO_SIM)
	$(call assembled,$(ECO_SIM)/bad_reset.f,$(TOP)/final.v,$(ECO_SRC)/scripts/reset_x_tb.sv)
	! $(call simulate_netlist,$(ECO_SIM)/bad_reset.f,reset_x_tb,) > $(ECO_SIM)/bad_reset.log 2>&1
	@while read -r line; do grep -qF -- "$$line" $(ECO_SIM)/bad_reset.log || \
	  { echo "reset check missed: $$line"; exit 1; }; done < tests/cases/reset_x_eco/expected.txt
	@echo "the 1.1 reset check fails on the 1.0 netlist as expected"

# WHOLE SIGN-OFF OF THE ECO TOP
# After the partition's whole run, whose verdict the levels check reads.
ECO_SIGNOFF := build/signoff/rqs_sorter_eco

.PHONY: eco-signoff
eco-signoff: bank-signoff $(ECO)/final.def $(ECO)/final.gds $(ECO)/synth/rqs_sorter.v $(ECO_SRC)/design.json \
             $(TOP)/final.def
	signoff run signoff/rqs_sorter_eco.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF) > $(ECO)/signoff.log 2>&1 \
	  || { tail -60 $(ECO)/signoff.log; exit 1; }
	@tail -1 $(ECO)/signoff.log

# 1.1 HAND-OFF AND THE CHECKS THAT READ THE SIGN-OFF RUN
# The 1.0 rules again, in a second make on the ECO top's final folder and sign-off run, with the views beside
# 1.0's and a bus table of its own, since the ECO routes the configuration bus's first hop again. The
# partition's views in that folder are copies of 1.0's. ECO_INSIDE keeps the second make from starting a third.
ECO_HANDOFF := $(HANDOFF)/1.1
ECO_SETTINGS := TOP_FINAL=$(ECO) TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF=$(ECO_HANDOFF) BUS_TABLE=doc/bus_table_1_1.rst \
                BUS_RELEASE=1.1 ECO_INSIDE=1

.PHONY: eco-handoff eco-signoff-checks
eco-handoff:
	$(MAKE) --no-print-directory $(ECO_SETTINGS) handoff

eco-signoff-checks:
	$(MAKE) --no-print-directory $(ECO_SETTINGS) check-flat-timing check-flat-timing-bad check-handoff check-top-views \
	  check-top-views-bad check-bus-table-bad

.PHONY: eco-checks
eco-checks: eco-check-floorplan eco-check-slvt eco-check-scan-shift eco-check-reset-x eco-check-reset-x-bad

ifneq ($(SIGNOFF_GOALS),)
eco-handoff eco-signoff-checks: eco-signoff
endif

ifndef ECO_INSIDE
handoff: eco-handoff
endif

signoff: eco-signoff eco-checks eco-handoff eco-signoff-checks
