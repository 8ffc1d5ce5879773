# PATCHED SOURCES
# A copy of the checkout's sources with the derivative's own patches. The design files are the derivative's own.
DERIVATIVE_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) scripts/reset_x_tb.sv scripts/scan_shift_tb.sv \
                     scripts/sorter_ports.svh
DERIVATIVE_PATCHES := $(sort $(wildcard derivative/*.patch))

$(SOURCES)sources.stamp: $(DERIVATIVE_COPIED) $(DERIVATIVE_PATCHES) FORCE
	$(call stamp)

# The copy is made anew whenever a source or a patch changes, so its list of files dates the whole copy.
$(SOURCES)files.txt: $(SOURCES)sources.stamp
	rm -rf $(SOURCES)rtl $(SOURCES)tb $(SOURCES)models $(SOURCES)scripts
	cp --parents $(DERIVATIVE_COPIED) $(SOURCES)
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -F 0 -d $(SOURCES) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(SOURCES) && find rtl tb models scripts -type f | LC_ALL=C sort > files.txt

$(addprefix $(SOURCES),$(DERIVATIVE_COPIED)): $(SOURCES)files.txt ;

.PHONY: derivative-sources
derivative-sources: $(SOURCES)files.txt
