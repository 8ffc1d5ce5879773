# RELEASE 1.2 ECO
# Kept as built: the Makefile of commit 8daa8e1 includes this file and runs it, and no later one does.
# The 1.0 sources and the 1.1 patches stay as they are. The patches in eco2/ are applied after those of eco/ to
# a copy of the sources under build/, whose RTL is the partition's reference. The partition's final database
# takes the change as a netlist edit written by hand, and the 1.1 top takes the new partition's views.
ECO2 := build/rqs_bank_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco2/*.patch))
ECO2_COPIED := $(ECO_COPIED) designs/rqs_bank.json
ECO2_BANK_RTL := $(addprefix $(ECO2_SRC)/,$(BANK_RTL))

.PHONY: eco2-sources eco2-bench

# PATCHED SOURCES
$(ECO2)/src.stamp: $(ECO2_COPIED) $(ECO2_PATCHES) scripts/eco_design.py FORCE
	$(call stamp)

$(ECO2_SRC)/design.json: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -F 0 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO2_SRC)
	python3 scripts/eco_design.py $(ECO2_SRC) designs/rqs_bank.json

$(ECO2_BANK_RTL): $(ECO2_SRC)/design.json ;

eco2-sources: $(ECO2_SRC)/design.json

# TESTBENCH OF THE PATCHED SOURCES
# Every plusargs entry of both design files of the copy, each of which must end with BENCH PASS.
ECO2_BENCH := build/tb_eco2

$(ECO2_BENCH)/obj/Vrqs_tb: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_BENCH)/obj && mkdir -p $(ECO2_BENCH)
	$(TB_VERILATOR) -Mdir $(ECO2_BENCH)/obj $(ECO2_SRC)/rtl/rqs_pkg.sv \
	  $$(LC_ALL=C ls $(ECO2_SRC)/rtl/*.sv | grep -v '/rqs_pkg\.sv$$') $$(LC_ALL=C ls $(ECO2_SRC)/models/*.sv) \
	  $(addprefix $(ECO2_SRC)/,$(TB_CELLS) $(TB_SOURCES)) > $(ECO2_BENCH)/build.log 2>&1 \
	  || { tail -20 $(ECO2_BENCH)/build.log; exit 1; }

eco2-bench: $(ECO2_BENCH)/obj/Vrqs_tb
	@mkdir -p $(ECO2_BENCH)/logs
	@python3 -c 'import json, sys; print("\n".join(sorted(set(run for name in sys.argv[1:] \
	  for run in json.load(open(name))["bench"]["plusargs"]))))' \
	  $(ECO2_SRC)/design.json $(ECO2_SRC)/designs/rqs_bank.json > $(ECO2_BENCH)/runs.txt
	@test -s $(ECO2_BENCH)/runs.txt || { echo "no bench runs in the copy's design files"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	  $(ECO2_BENCH)/obj/Vrqs_tb $$run +period_ns=$(TB_PERIOD_NS) < /dev/null > $(ECO2_BENCH)/logs/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(ECO2_BENCH)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run  ($(ECO2_BENCH)/logs/$$name.log)"; \
	    grep -m 5 'ERROR\|Error' $(ECO2_BENCH)/logs/$$name.log; status=1; fi; \
	  grep -h '^FIGURE' $(ECO2_BENCH)/logs/$$name.log | sed 's/^/      /'; \
	done < $(ECO2_BENCH)/runs.txt; exit $$status

# BROKEN COPIES FOR THE AGE SCAN CASES
# Each copy is the 1.2 copy with one broken bank, and only the sub-case that must catch it is run. A scan that
# marks a bucket one tick early must offer X before the window's start in the X hit case at limit 2, and a scan
# that starts at set 1 after a reset must do so at limit 0. A node queue of 32 lets the full issue queue case's
# backlog in without a wait. A compare stage that keeps a waiting fill waiting for queue room after the
# threshold rises holds port 0 past X's first hit. Every line of the copy's expected file must be in its log,
# and the run must end with BENCH FAIL.
AGE_BAD := build/tb_age_bad
AGE_BAD_RUNS := early_mark:x_hit_2 scan_start_set:x_hit_0 deep_queue:full_queue held_fill:full_queue
# Each copy runs one short sub-case, so its model is compiled without optimization to save build time.
AGE_BAD_VERILATOR := $(subst -O1,-O0,$(TB_VERILATOR))
# $(call age_bad_sources,FOLDER): the bench's sources in a copy, in the order of the 1.2 bench
age_bad_sources = $(1)/rtl/rqs_pkg.sv $$(LC_ALL=C ls $(1)/rtl/*.sv | grep -v '/rqs_pkg\.sv$$') \
  $$(LC_ALL=C ls $(1)/models/*.sv) $(addprefix $(1)/,$(TB_CELLS) $(TB_SOURCES))

$(AGE_BAD)/%/obj/Vrqs_tb: tests/cases/age_scan_bad/%.patch $(ECO2_SRC)/design.json
	rm -rf $(AGE_BAD)/$* && mkdir -p $(AGE_BAD)/$*
	cp -r $(ECO2_SRC) $(AGE_BAD)/$*/src
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(AGE_BAD)/$*/src < $<
	$(AGE_BAD_VERILATOR) -Mdir $(AGE_BAD)/$*/obj $(call age_bad_sources,$(AGE_BAD)/$*/src) > $(AGE_BAD)/$*/build.log 2>&1 \
	  || { tail -20 $(AGE_BAD)/$*/build.log; exit 1; }

.PHONY: check-bench-age-scan-bad
check-bench-age-scan-bad: $(foreach run,$(AGE_BAD_RUNS),$(AGE_BAD)/$(firstword $(subst :, ,$(run)))/obj/Vrqs_tb)
	@status=0; for run in $(AGE_BAD_RUNS); do \
	  copy=$${run%%:*}; sub=$${run#*:}; log=$(AGE_BAD)/$$copy/$$sub.log; expected=tests/cases/age_scan_bad/expected_$$copy.txt; \
	  $(AGE_BAD)/$$copy/obj/Vrqs_tb +test=age_scan +age_case=$$sub +period_ns=$(TB_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  case "$$last" in \
	    "BENCH FAIL"*) ;; \
	    *) echo "FAIL  $$copy, +age_case=$$sub ended with: $$last ($$log)"; status=1; continue ;; \
	  esac; \
	  test -s $$expected || { echo "FAIL  no expected lines in $$expected"; status=1; continue; }; \
	  while read -r line; do \
	    if grep -qF -- "$$line" $$log; then echo "caught on $$copy: $$line"; \
	    else echo "FAIL  $$copy, +age_case=$$sub missed: $$line ($$log)"; status=1; fi; \
	  done < $$expected; \
	done; exit $$status

# NETLIST EDIT ON THE FINAL DATABASE
# The edit is flow/rqs_bank_eco2/edit.tcl, a few gates on nets of the final netlist. New gates go in free sites
# beside the gates that they drive, and only the nets whose pins change are routed again.
ECO2_WORK := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/rqs_bank/base
ECO2_EDIT := flow/rqs_bank_eco2/edit.tcl

# The final stage writes its constraints and the flow's DEF beside the databases.
$(BANK)/final.sdc: $(BANK)/final.odb ;
$(ECO_RESULTS)/6_final.def: $(ECO)/final.odb ;

$(ECO2)/layout.stamp: $(BANK)/final.odb $(BANK)/final.sdc $(ECO2_EDIT) flow/rqs_bank_eco2/eco_change.tcl \
                      $(BANK_CONFIG) $(BANK_ROUTE_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(ECO2)/eco.odb: private THREADS := 4
$(ECO2)/eco.odb: $(ECO2)/layout.stamp
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS)
	cp $(BANK)/final.odb $(ECO2_RESULTS)/5_route.odb
	cp $(BANK)/final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(call flow_script,$(BANK_CONFIG),$(ECO2_WORK),flow/rqs_bank_eco2/eco_change.tcl,$(ECO2)/eco.log, \
	  ECO_EDIT=$(abspath $(ECO2_EDIT))) || { tail -30 $(ECO2)/eco.log; exit 1; }
	cp $(ECO2_RESULTS)/5_4_eco.sdc $(ECO2)/eco.sdc
	cp $(ECO2_RESULTS)/5_4_eco.odb $@

$(ECO2)/eco.sdc: $(ECO2)/eco.odb ;

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# As the partition's final stage.
$(ECO2)/final.stamp: $(ECO2)/eco.odb $(BANK_ROUTE_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(ECO2)/final.odb: private THREADS := 4
$(ECO2)/final.odb: $(ECO2)/final.stamp
	rm -f $(ECO2_RESULTS)/6_*
	cp $(ECO2)/eco.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2)/eco.sdc $(ECO2_RESULTS)/5_route.sdc
	$(call flow,$(BANK_CONFIG),$(ECO2_WORK),rqs_bank,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) \
	  > $(ECO2)/final.log 2>&1 || { tail -30 $(ECO2)/final.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.v $(ECO2)/final.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2)/final.sdc
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final.gds
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2)/final.spef
	cp $(ECO2_RESULTS)/6_final.odb $@

$(ECO2)/final.v $(ECO2)/final.sdc $(ECO2)/final.gds $(ECO2)/final.spef: $(ECO2)/final.odb ;

$(ECO2)/%.def: $(ECO2)/%.odb
	$(call pnr_script,tools/stage_views.tcl,$@.log,STAGE_DB=$< STAGE_DEF=$@)

.PHONY: eco2-layout eco2-final
eco2-layout: $(ECO2)/eco.odb
eco2-final: $(ECO2)/final.odb $(ECO2)/final.def

# SYNTHESIS OF THE PATCHED RTL
# The same script, constraints and views as the partition. Sign-off's equivalence reads it as the reference of
# the edited netlist.
$(ECO2)/synth.stamp: $(ECO2_BANK_RTL) $(BANK_SDC) $(BANK_MACRO_LIBERTY) $(SYNTH_SCRIPT) FORCE
	$(call stamp)

$(ECO2)/synth/rqs_bank.v: private THREADS := 4
$(ECO2)/synth/rqs_bank.v: $(ECO2)/synth.stamp
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	$(call synthesize,rqs_bank,$(ECO2)/synth,$(BANK_SDC),rst,$(ECO2_BANK_RTL),$(BANK_MACRO_LIBERTY)) \
	  || { tail -20 $(ECO2)/synth/synth.log; exit 1; }

# EQUIVALENCE OF THE EDITED NETLIST WITH THE PATCHED RTL
# The hints are the patched RTL's synthesis stages: with 1.0's the proof found no relation between the registers
# and gave no answer after 410 s. The unedited final netlist against the same RTL must fail, so the proof is seen
# to reach the change.
.PHONY: eco2-equiv eco2-equiv-bad
$(ECO2)/equiv.log: $(ECO2)/eco.odb $(ECO2)/synth/rqs_bank.v $(ECO2_BANK_RTL) tools/equiv.tcl
	$(call equiv,rqs_bank,$(ECO2)/eco.odb,$(ECO2)/synth/stages,$(ECO2)/equiv,$(ECO2_BANK_RTL)) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

eco2-equiv: $(ECO2)/equiv.log
	@cat $<

eco2-equiv-bad: $(BANK)/final.odb $(ECO2)/synth/rqs_bank.v $(ECO2_BANK_RTL) tools/equiv.tcl
	! $(call equiv,rqs_bank,$(BANK)/final.odb,$(ECO2)/synth/stages,$(ECO2)/equiv_bad,$(ECO2_BANK_RTL)) \
	  > $(ECO2)/equiv_bad.log 2>&1
	@grep -q 'the netlist differs from the RTL' $(ECO2)/equiv_bad.log || { cat $(ECO2)/equiv_bad.log; exit 1; }
	@echo "the unedited netlist is not equal to the 1.2 RTL, as expected"

# PARTITION'S SIGN-OFF AND CHECKS
ECO2_SIGNOFF := build/signoff/rqs_bank_eco2
ECO2_VIEWS := $(ECO2)/views

.PHONY: eco2-bank-signoff eco2-bank-checks eco2-check-slvt
eco2-bank-signoff: $(ECO2)/final.def $(ECO2)/final.gds $(ECO2)/synth/rqs_bank.v $(ECO2_SRC)/design.json \
                   $(BANK)/final.def $(BANK_MACRO_VIEWS)
	signoff run signoff/rqs_bank_eco2.toml $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF) > $(ECO2)/signoff.log 2>&1 \
	  || { tail -60 $(ECO2)/signoff.log; exit 1; }
	@tail -1 $(ECO2)/signoff.log

eco2-check-slvt: $(ECO2)/final.v
	python3 scripts/check_slvt.py $< $(BANK_MACROS)

# The partition's own view rules, run in a second make on the ECO's folders: views on the layout's extraction for
# the top's layout tools, views on sign-off's extraction for timing and hand-off, and their check against the
# sign-off netlist.
ECO2_BANK_SETTINGS := BANK_FINAL=$(ECO2) BANK_VIEWS=$(ECO2_VIEWS) BANK_SIGNOFF=$(ECO2_SIGNOFF) \
                      BANK_SIGNOFF_VIEWS=$(ECO2)/signoff_views BANK_VIEWS_CHECK=$(ECO2)/signoff_views_check ECO2_INSIDE=1

.PHONY: eco2-views eco2-signoff-views
eco2-views: $(ECO2)/final.odb
	$(MAKE) --no-print-directory $(ECO2_BANK_SETTINGS) $(ECO2_VIEWS)/rqs_bank.lef

eco2-signoff-views: eco2-views
	$(MAKE) --no-print-directory $(ECO2_BANK_SETTINGS) $(ECO2)/signoff_views/rqs_bank_slow.lib

eco2-bank-checks: eco2-signoff-views eco2-check-slvt eco2-equiv eco2-equiv-bad
	$(MAKE) --no-print-directory $(ECO2_BANK_SETTINGS) check-bank-views check-bank-views-bad

# TOP OF RELEASE 1.2
# 1.1's final top layout with the 1.2 partition: its abstract opened at the south pins, as the 1.x top reads it,
# and a GDS merged again from 1.1's final DEF with the 1.2 partition's GDS. No top cell or wire changes.
ECO2_TOP := build/rqs_sorter_eco2
ECO2_TOP_WORK := $(ECO2_TOP)/flow
ECO2_TOP_RESULTS := $(ECO2_TOP_WORK)/results/asap7/rqs_sorter/base
ECO2_TOP_SIGNOFF := build/signoff/rqs_sorter_eco2

$(ECO2_TOP)/views/rqs_bank.lef: $(ECO2_VIEWS)/rqs_bank.lef flow/rqs_sorter/open_pins.tcl
	rm -rf $(ECO2_TOP)/views && mkdir -p $(ECO2_TOP)/views
	tclsh flow/rqs_sorter/open_pins.tcl $< $@.new > $(ECO2_TOP)/views/open_pins.log 2>&1 \
	  || { cat $(ECO2_TOP)/views/open_pins.log; exit 1; }
	for corner in slow typical fast; do cp $(ECO2_VIEWS)/rqs_bank_$$corner.lib $(ECO2_TOP)/views/; done
	mv $@.new $@

ifndef ECO2_INSIDE
$(ECO2_VIEWS)/rqs_bank.lef $(ECO2_VIEWS)/rqs_bank.gds $(ECO2_VIEWS)/rqs_bank.v: | eco2-views
$(ECO2)/signoff_views/rqs_bank_slow.lib: | eco2-signoff-views
endif

$(ECO2_TOP)/final.stamp: $(ECO)/final.odb $(ECO_RESULTS)/6_final.def $(ECO2_VIEWS)/rqs_bank.gds \
                         $(ECO2_TOP)/views/rqs_bank.lef $(TOP_CONFIG_FILES) FORCE
	$(call stamp,$(FLOW_OPTIONS))

$(ECO2_TOP)/final.gds: private THREADS := 4
$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.stamp
	rm -rf $(ECO2_TOP_WORK) && mkdir -p $(ECO2_TOP_RESULTS) $(ECO2_TOP_WORK)/logs/asap7/rqs_sorter/base
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO2_TOP_RESULTS)/
	VIEW_DIR=$(abspath $(ECO2_TOP)/views) ADDITIONAL_GDS=$(abspath $(ECO2_VIEWS)/rqs_bank.gds) \
	  $(call flow,$(TOP_CONFIG),$(ECO2_TOP_WORK),rqs_sorter,do-gds) > $(ECO2_TOP)/gds.log 2>&1 \
	  || { tail -30 $(ECO2_TOP)/gds.log; exit 1; }
	for kind in odb def v sdc spef; do cp $(ECO)/final.$$kind $(ECO2_TOP)/final.$$kind; done
	cp $(ECO2_TOP_RESULTS)/6_final.gds $@

$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v: $(ECO2_TOP)/final.gds ;

.PHONY: eco2-top eco2-top-signoff
eco2-top: $(ECO2_TOP)/final.gds

eco2-top-signoff: eco2-bank-signoff eco2-signoff-views $(ECO2_TOP)/final.gds $(ECO2_TOP)/views/rqs_bank.lef \
                  $(ECO)/synth/rqs_sorter.v $(ECO2_SRC)/design.json
	signoff run signoff/rqs_sorter_eco2.toml $(SIGNOFF_ARGS) --out $(ECO2_TOP_SIGNOFF) > $(ECO2_TOP)/signoff.log 2>&1 \
	  || { tail -60 $(ECO2_TOP)/signoff.log; exit 1; }
	@tail -1 $(ECO2_TOP)/signoff.log

# CHECKS OF THE 1.2 TOP
# The project's own checks of the 1.1 top, run again with the 1.2 partition's netlist and abstract.
ECO2_SIM := $(ECO2_TOP)/sim
ECO2_BANK_NETLIST := $(ECO2_VIEWS)/rqs_bank.v
# $(call assembled_1_2,FILE_LIST,TOP_NETLIST,TESTBENCH)
assembled_1_2 = printf '%s\n' +incdir+scripts $(TOP_SIM)/cells.v $(TOP_SIM_MODELS) $(ECO2_BANK_NETLIST) $(2) $(3) > $(1)

.PHONY: eco2-check-floorplan eco2-check-slvt-all eco2-check-scan-shift eco2-check-reset-x
eco2-check-floorplan: $(ECO)/final.def $(ECO2_TOP)/views/rqs_bank.lef $(TOP)/flow_settings.mk
	python3 scripts/check_top_floorplan.py $< $(ECO2_TOP)/views/rqs_bank.lef $(TOP_SRAM_LEF) $(TOP)/flow_settings.mk \
	  > $(ECO2_TOP)/check_floorplan.log 2>&1 || { cat $(ECO2_TOP)/check_floorplan.log; exit 1; }
	@cat $(ECO2_TOP)/check_floorplan.log

eco2-check-slvt-all: $(ECO)/final.v $(ECO2_BANK_NETLIST)
	cat $(ECO)/final.v $(ECO2_BANK_NETLIST) $(ECO2_BANK_NETLIST) $(ECO2_BANK_NETLIST) $(ECO2_BANK_NETLIST) \
	  > $(ECO2_TOP)/all_levels.v
	python3 scripts/check_slvt.py $(ECO2_TOP)/all_levels.v rqs_bank fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64

$(ECO2_SIM)/chains.args: $(ECO)/final.v $(ECO2_BANK_NETLIST) scripts/scan_chains.py
	mkdir -p $(ECO2_SIM)
	python3 scripts/scan_chains.py $(ECO)/final.v $(ECO2_BANK_NETLIST) > $@.new 2> $(ECO2_SIM)/chains.log \
	  || { cat $(ECO2_SIM)/chains.log; exit 1; }
	mv $@.new $@

eco2-check-scan-shift: $(TOP_SIM)/cells.v $(ECO2_SIM)/chains.args
	$(call assembled_1_2,$(ECO2_SIM)/scan.f,$(ECO)/final.v,$(ECO2_SRC)/scripts/scan_shift_tb.sv)
	$(call simulate_netlist,$(ECO2_SIM)/scan.f,scan_shift_tb,$$(cat $(ECO2_SIM)/chains.args)) > $(ECO2_SIM)/scan.log 2>&1 \
	  || { grep -v 'names an instance' $(ECO2_SIM)/scan.log | tail -20; exit 1; }
	@cat $(ECO2_SIM)/chains.log
	@grep 'SCAN PASS' $(ECO2_SIM)/scan.log

# The reset check of the patched copy expects the 1.1 reset values.
eco2-check-reset-x: $(TOP_SIM)/cells.v $(ECO)/final.v $(ECO2_BANK_NETLIST) $(ECO2_SRC)/design.json
	mkdir -p $(ECO2_SIM)
	$(call assembled_1_2,$(ECO2_SIM)/reset.f,$(ECO)/final.v,$(ECO2_SRC)/scripts/reset_x_tb.sv)
	$(call simulate_netlist,$(ECO2_SIM)/reset.f,reset_x_tb,) > $(ECO2_SIM)/reset.log 2>&1 \
	  || { grep -v 'names an instance' $(ECO2_SIM)/reset.log | tail -20; exit 1; }
	@grep 'RESET PASS' $(ECO2_SIM)/reset.log

# 1.2 HAND-OFF AND THE CHECKS THAT READ THE SIGN-OFF RUNS
# The 1.x rules again, in a second make on the 1.2 folders: the partition's views on sign-off's extraction, the
# top's views beside 1.1's, flat timing with the per-instance budgets, and a bus table of its own.
ECO2_HANDOFF := $(HANDOFF)/1.2
ECO2_SETTINGS := $(ECO2_BANK_SETTINGS) BANK_HANDOFF_LIBRARIES=$(ECO2)/signoff_views FLAT_BANK_VIEWS=1 \
                 TOP_FINAL=$(ECO2_TOP) TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF) HANDOFF=$(ECO2_HANDOFF) \
                 BUS_TABLE=doc/bus_table_1_2.rst BUS_RELEASE=1.2 ECO_INSIDE=1

.PHONY: eco2-handoff eco2-signoff-checks eco2-checks eco2-signoff
eco2-handoff: eco2-signoff-views
	$(MAKE) --no-print-directory $(ECO2_SETTINGS) handoff

eco2-signoff-checks: eco2-signoff-views
	$(MAKE) --no-print-directory $(ECO2_SETTINGS) check-flat-timing check-flat-timing-bad check-handoff check-top-views \
	  check-top-views-bad check-bus-table-bad

eco2-checks: eco2-bank-checks eco2-check-floorplan eco2-check-slvt-all eco2-check-scan-shift eco2-check-reset-x \
             check-bench-age-scan-bad

eco2-signoff: eco2-bank-signoff eco2-top-signoff

ifneq ($(SIGNOFF_GOALS),)
eco2-handoff eco2-signoff-checks eco2-bank-checks: eco2-signoff
endif

ifndef ECO2_INSIDE
ifndef ECO_INSIDE
handoff: eco2-handoff
signoff: eco2-signoff eco2-checks eco2-handoff eco2-signoff-checks
endif
endif

# CONTINUOUS INTEGRATION
# Every landing also runs both 1.2 levels' benches on the patched copy and proves the edited netlist equal to it.
.PHONY: ci-eco2
ci-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/rqs_bank_eco2.toml --only lock,design,bench --out build/ci/rqs_bank_eco2_bench
	signoff run signoff/rqs_sorter_eco2.toml --only lock,design,bench --out build/ci/rqs_sorter_eco2_bench

ifndef ECO2_INSIDE
ci: ci-eco2 eco2-equiv eco2-equiv-bad
endif

# The changed area of the partition: 1.0 cells grey and the new ones red.
$(ECO2)/eco.png: $(BANK)/final.def $(ECO2)/final.def flow/rqs_sorter_eco/image.py
	python3 flow/rqs_sorter_eco/image.py $(BANK)/final.def $(ECO2)/final.def $(FLOW_HOME)/platforms/asap7/lef \
	  $(ECO2)/eco.svg 18 32 40 50 eco_1_2_
	convert $(ECO2)/eco.svg -colors 16 PNG8:$@

eco2-final: $(ECO2)/eco.png
