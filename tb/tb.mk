# TESTBENCH
# The sign-off bench built with Verilator and run once for every plusargs
# entry of design.json. bench-64 runs it on a copy of the package with 64
# buckets a bank, which the sign-off bench never does.

.PHONY: bench bench-64

TB_BUILD := build/tb
TB_THREADS := 4
TB_PERIOD_NS := 1.25
TB_RTL = rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = $(sort $(wildcard models/*.sv))
TB_CELLS := tb/asap7_cells.sv
TB_SOURCES := tb/rqs_model.sv tb/rqs_tb.sv
TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) --build-jobs $(TB_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module rqs_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
TB_RUNS_64 := "+test=directed_a" "+test=latency" "+test=random +seed=5 +threshold=16"

# $(call tb_build,FOLDER,PACKAGE): rebuilds only when the sources' contents change
define tb_build
	@mkdir -p $(1)
	@cat $(2) $(filter-out rtl/rqs_pkg.sv,$(TB_RTL)) $(TB_MODELS) $(TB_CELLS) $(TB_SOURCES) | sha256sum > $(1)/sources.sha.new
	@if cmp -s $(1)/sources.sha.new $(1)/sources.sha && test -x $(1)/obj/Vrqs_tb; then \
	  rm $(1)/sources.sha.new; \
	else \
	  rm -rf $(1)/obj; \
	  $(TB_VERILATOR) -Mdir $(1)/obj $(2) $(filter-out rtl/rqs_pkg.sv,$(TB_RTL)) $(TB_MODELS) $(TB_CELLS) $(TB_SOURCES) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
	  mv $(1)/sources.sha.new $(1)/sources.sha; \
	fi
endef

# $(call tb_run,FOLDER,RUNS): every run, each with its own log, failing on any run without BENCH PASS
# unless the run stands as an open item, under the name that sign-off gives it
define tb_run
	@mkdir -p $(1)/logs
	@status=0; for run in $(2); do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	  item=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  $(1)/obj/Vrqs_tb $$run +period_ns=$(TB_PERIOD_NS) > $(1)/logs/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  elif cat tb/pending signoff/pending 2>/dev/null | grep -qF "rqs_sorter:bench:run/$$item "; then \
	    echo "open  $$run  ($(1)/logs/$$name.log)"; grep -m 2 'ERROR\|Error' $(1)/logs/$$name.log; \
	  else echo "FAIL  $$run  ($(1)/logs/$$name.log)"; grep -m 5 'ERROR\|Error' $(1)/logs/$$name.log; status=1; fi; \
	  grep -h '^FIGURE' $(1)/logs/$$name.log | sed 's/^/      /'; \
	done; exit $$status
endef

TB_RUNS = $(shell python3 -c 'import json; print(" ".join(chr(34) + r + chr(34) for r in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	$(call tb_build,$(TB_BUILD),rtl/rqs_pkg.sv)
	$(call tb_run,$(TB_BUILD),$(TB_RUNS))

# The package copy differs from rtl/rqs_pkg.sv only in BUCKETS_PER_BANK
bench-64:
	@mkdir -p $(TB_BUILD)/64
	sed 's/BUCKETS_PER_BANK = 128;/BUCKETS_PER_BANK = 64;/' rtl/rqs_pkg.sv > $(TB_BUILD)/64/rqs_pkg.sv.new
	@grep -q 'BUCKETS_PER_BANK = 64;' $(TB_BUILD)/64/rqs_pkg.sv.new || { echo "BUCKETS_PER_BANK not found in rtl/rqs_pkg.sv"; exit 1; }
	@cmp -s $(TB_BUILD)/64/rqs_pkg.sv.new $(TB_BUILD)/64/rqs_pkg.sv || mv $(TB_BUILD)/64/rqs_pkg.sv.new $(TB_BUILD)/64/rqs_pkg.sv
	@rm -f $(TB_BUILD)/64/rqs_pkg.sv.new
	$(call tb_build,$(TB_BUILD)/64,$(TB_BUILD)/64/rqs_pkg.sv)
	$(call tb_run,$(TB_BUILD)/64,$(TB_RUNS_64))
