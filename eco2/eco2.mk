# RELEASE 1.2 ECO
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
