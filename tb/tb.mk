# TESTBENCH
# The sign-off bench built with Verilator and run once for every plusargs
# entry of design.json, then from more random power-up states. bench-64 runs
# it on a copy of the package with 64 buckets a bank, which the sign-off bench
# never does.

.PHONY: bench bench-64

TB_BUILD := build/tb
TB_THREADS := 4
TB_PERIOD_NS := 1.25
TB_RTL = rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = $(sort $(wildcard models/*.sv))
TB_CELLS := tb/asap7_cells.sv
# The issue lane check is bound into the partitions. The sign-off bench may
# not reach inside the design, so the check is compiled here only.
TB_SOURCES := tb/rqs_model.sv tb/rqs_tb.sv tb/rqs_issue_lanes.sv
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

# A core that takes a configuration from the APB side before the APB reset has
# acted opens its ports early from about one random start in four with pclk
# started late, and one in six with pclk running. A 99% catch of such a fault
# thus takes about 16 starts. The design files hold ten, beside the runs' own
# tests, because the sign-off bench allows 12 runs, so 32 more are run here.
TB_RUNS_POWER_UP := $(foreach n,$(shell seq 101 124),"+test=power_up +pclk=late +seed=$(n) +verilator+rand+reset+2 +verilator+seed+$(n)") \
                    $(foreach n,$(shell seq 125 132),"+test=power_up +seed=$(n) +verilator+rand+reset+2 +verilator+seed+$(n)")

bench:
	$(call tb_build,$(TB_BUILD),rtl/rqs_pkg.sv)
	$(call tb_run,$(TB_BUILD),$(TB_RUNS) $(TB_RUNS_POWER_UP))

# The package copy differs from rtl/rqs_pkg.sv only in BUCKETS_PER_BANK
bench-64:
	@mkdir -p $(TB_BUILD)/64
	sed 's/BUCKETS_PER_BANK = 128;/BUCKETS_PER_BANK = 64;/' rtl/rqs_pkg.sv > $(TB_BUILD)/64/rqs_pkg.sv.new
	@grep -q 'BUCKETS_PER_BANK = 64;' $(TB_BUILD)/64/rqs_pkg.sv.new || { echo "BUCKETS_PER_BANK not found in rtl/rqs_pkg.sv"; exit 1; }
	@cmp -s $(TB_BUILD)/64/rqs_pkg.sv.new $(TB_BUILD)/64/rqs_pkg.sv || mv $(TB_BUILD)/64/rqs_pkg.sv.new $(TB_BUILD)/64/rqs_pkg.sv
	@rm -f $(TB_BUILD)/64/rqs_pkg.sv.new
	$(call tb_build,$(TB_BUILD)/64,$(TB_BUILD)/64/rqs_pkg.sv)
	$(call tb_run,$(TB_BUILD)/64,$(TB_RUNS_64))

# BROKEN COPIES FOR THE AGE SCAN CASES
# Each copy is the checkout's sources with one broken bank, and only the sub-case that must catch it is run. A
# scan that marks a bucket one tick early must offer X before the window's start in the X hit case at limit 2,
# and a scan that starts at set 1 after a reset must do so at limit 0. A node queue of 32 lets the full issue
# queue case's backlog in without a wait. A compare stage that keeps a waiting fill waiting for queue room after
# the threshold rises holds port 0 past X's first hit. Every line of the copy's expected file must be in its log,
# and the run must end with BENCH FAIL.
AGE_BAD := build/tb_age_bad
AGE_BAD_RUNS := early_mark:x_hit_2 scan_start_set:x_hit_0 deep_queue:full_queue held_fill:full_queue
# Each copy runs one short sub-case, so its model is compiled without optimization to save build time.
AGE_BAD_VERILATOR := $(subst -O1,-O0,$(TB_VERILATOR))
AGE_BAD_COPIED = $(TB_RTL) $(TB_MODELS) $(TB_CELLS) $(TB_SOURCES)

$(AGE_BAD)/%/obj/Vrqs_tb: tests/cases/age_scan_bad/%.patch $(AGE_BAD_COPIED)
	rm -rf $(AGE_BAD)/$* && mkdir -p $(AGE_BAD)/$*/src
	cp --parents $(AGE_BAD_COPIED) $(AGE_BAD)/$*/src/
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(AGE_BAD)/$*/src < $<
	$(AGE_BAD_VERILATOR) -Mdir $(AGE_BAD)/$*/obj $(addprefix $(AGE_BAD)/$*/src/,$(AGE_BAD_COPIED)) \
	  > $(AGE_BAD)/$*/build.log 2>&1 || { tail -20 $(AGE_BAD)/$*/build.log; exit 1; }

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
