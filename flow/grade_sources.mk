# SOURCES
# A copy of the checkout's sources in the grade's own folder, as the derivative has, with no patch applied.
GRADE_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) scripts/reset_x_tb.sv scripts/scan_shift_tb.sv \
                scripts/sorter_ports.svh

$(SOURCES)sources.stamp: $(GRADE_COPIED) FORCE
	$(call stamp)

# The copy is made anew whenever a source changes, so its list of files dates the whole copy.
$(SOURCES)files.txt: $(SOURCES)sources.stamp
	rm -rf $(SOURCES)rtl $(SOURCES)tb $(SOURCES)models $(SOURCES)scripts
	cp --parents $(GRADE_COPIED) $(SOURCES)
	cd $(SOURCES) && find rtl tb models scripts -type f | LC_ALL=C sort > files.txt

$(addprefix $(SOURCES),$(GRADE_COPIED)): $(SOURCES)files.txt ;

.PHONY: grade-sources
grade-sources: $(SOURCES)files.txt
