# SURVIVOR TRACES
# The survivors of release 2.1's mutant draws, each a patch on the 900 MHz copy in one bank and in all four,
# traced at every sorter port in every run of both grade design files. Two builds of the unchanged copy give
# the reference, and they must trace alike. Two bench builds run at once, each with the bench's threads.
.PHONY: trace-survivors

TRACE_BUILD := build/trace
TRACE_SCRIPT := tests/mutants/trace_survivors.py

trace-survivors:
	$(MAKE) --no-print-directory GRADE=900mhz grade-sources
	python3 $(TRACE_SCRIPT) all --sources build/grade_900mhz/src --out $(TRACE_BUILD) \
	  --verilator '$(TB_VERILATOR)' --builds 2 --runs 4

