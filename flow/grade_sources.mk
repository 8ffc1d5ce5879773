# PATCHED SOURCES
# A copy of the sources with release 1.1's patches (eco/rtl.patch, eco/tb.patch, eco/reset_check.patch) and then
# release 1.2's (eco2/rtl.patch, eco2/tb.patch), as the 1.2 ECO's copy is made. The ECOs' design file patches are
# left out, because the grade has design files of its own.
GRADE_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) scripts/reset_x_tb.sv scripts/scan_shift_tb.sv \
                scripts/sorter_ports.svh
GRADE_PATCHES := eco/rtl.patch eco/tb.patch eco/reset_check.patch eco2/rtl.patch eco2/tb.patch

$(SOURCES)sources.stamp: $(GRADE_COPIED) $(GRADE_PATCHES) FORCE
	$(call stamp)

# The copy is made anew whenever a source or a patch changes, so its list of files dates the whole copy.
$(SOURCES)files.txt: $(SOURCES)sources.stamp
	rm -rf $(SOURCES)rtl $(SOURCES)tb $(SOURCES)models $(SOURCES)scripts
	cp --parents $(GRADE_COPIED) $(SOURCES)
	for patch in $(GRADE_PATCHES); do patch -p1 -s -F 0 -d $(SOURCES) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SOURCES) && find rtl tb models scripts -type f | LC_ALL=C sort > files.txt

$(addprefix $(SOURCES),$(GRADE_COPIED)): $(SOURCES)files.txt ;

.PHONY: grade-sources
grade-sources: $(SOURCES)files.txt
