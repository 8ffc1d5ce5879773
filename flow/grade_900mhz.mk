# 900 MHZ GRADE
# The 800 MHz design at 900 MHz, with its constraints and scripts and the settings below, in build folders of
# their own, from a copy of the sources (flow/grade_sources.mk).
VARIANT_SUFFIX := _900mhz
VARIANT_RELEASE := 2.2
BANK_CONFIG := flow/rqs_bank/grade_900mhz.mk
TOP_CONFIG := flow/rqs_sorter/grade_900mhz.mk
SOURCES := build/grade_900mhz/src/
include flow/grade_sources.mk

# CONSTRAINTS
# Both levels' constraints read the functional period from the environment, and so does every session that
# reads them: synthesis, the layout flow, sign-off (through its configurations) and the own checks.
export CORE_PERIOD_PS := 1111

# TESTBENCH
VARIANT_TB_PERIOD_NS := 1.111

# LAYOUT SCRIPTS
# Scripts that only the grade's layout runs, which its stamps take in.
VARIANT_TOP_FLOW_FILES := flow/rqs_sorter/east_region.tcl flow/rqs_sorter/after_global_place.tcl
