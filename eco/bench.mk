# TESTBENCH OF THE PATCHED SOURCES
# Kept as built: the Makefile of commit 8daa8e1 includes this file, and no later one does.
# Built as make bench builds the sign-off bench, with the issue lane check bound in, and run once for every
# plusargs entry of the patched design.json. Every run must end with BENCH PASS.
ECO_BENCH := build/tb_eco

# The copy is made anew whenever a source or a patch changes, so its design.json dates the whole copy.
# The file names are taken when the recipe runs, because the copy may not exist when make starts.
$(ECO_BENCH)/obj/Vrqs_tb: $(ECO_SRC)/design.json
	rm -rf $(ECO_BENCH)/obj && mkdir -p $(ECO_BENCH)
	$(TB_VERILATOR) -Mdir $(ECO_BENCH)/obj $(ECO_SRC)/rtl/rqs_pkg.sv \
	  $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv | grep -v '/rqs_pkg\.sv$$') $$(LC_ALL=C ls $(ECO_SRC)/models/*.sv) \
	  $(addprefix $(ECO_SRC)/,$(TB_CELLS) $(TB_SOURCES)) > $(ECO_BENCH)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/build.log; exit 1; }

eco-bench: $(ECO_BENCH)/obj/Vrqs_tb
	@mkdir -p $(ECO_BENCH)/logs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_SRC)/design.json > $(ECO_BENCH)/runs.txt
	@test -s $(ECO_BENCH)/runs.txt || { echo "no bench runs in $(ECO_SRC)/design.json"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	  $(ECO_BENCH)/obj/Vrqs_tb $$run +period_ns=$(TB_PERIOD_NS) < /dev/null > $(ECO_BENCH)/logs/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(ECO_BENCH)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run  ($(ECO_BENCH)/logs/$$name.log)"; \
	    grep -m 5 'ERROR\|Error' $(ECO_BENCH)/logs/$$name.log; status=1; fi; \
	  grep -h '^FIGURE' $(ECO_BENCH)/logs/$$name.log | sed 's/^/      /'; \
	done < $(ECO_BENCH)/runs.txt; exit $$status
