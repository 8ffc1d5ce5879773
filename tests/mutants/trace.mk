# SURVIVOR TRACES
# The survivors of release 2.1's mutant draws, each a patch on the 900 MHz copy in one bank and in all four,
# traced at every sorter port in every run of both grade design files. Two builds of the unchanged copy give
# the reference, and they must trace alike. Two bench builds run at once, each with the bench's threads.
.PHONY: trace-survivors trace-survivors-bad

TRACE_BUILD := build/trace
TRACE_SCRIPT := tests/mutants/trace_survivors.py

trace-survivors:
	$(MAKE) --no-print-directory GRADE=900mhz grade-sources
	python3 $(TRACE_SCRIPT) all --sources build/grade_900mhz/src --out $(TRACE_BUILD) \
	  --verilator '$(TB_VERILATOR)' --builds 2 --runs 4

# BROKEN TRACES
# The latency run's traces of trace-survivors, copied with six of them broken, must fail the comparison
# with every reason in expected_bad.txt.
TRACE_BAD := $(TRACE_BUILD)/bad

trace-survivors-bad:
	python3 tests/mutants/break_traces.py $(TRACE_BUILD) $(TRACE_BAD)
	python3 $(TRACE_SCRIPT) compare --out $(TRACE_BAD) --runs-matching '^test-latency_' > $(TRACE_BAD)/compare.log; \
	  test $$? -eq 1 || { echo "the comparison passed the broken traces"; exit 1; }
	@while read -r line; do grep -qF "$$line" $(TRACE_BAD)/compare.log || \
	  { echo "the comparison missed: $$line"; exit 1; }; done < tests/mutants/expected_bad.txt
	@echo "trace-survivors-bad: every broken trace failed the comparison"
