# ==========================================================================
# eco.mk : release 1.1 sources, patched from the frozen RTL
# ==========================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/wds_host_fifo_clear.patch

# the patched copy of rtl/, with the same file names
ECO_PC_RTL  := $(PC_RTL:%=$(ECO_SRC)/%)
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/sums/src.sum

$(ECO_BUILD)/sums/patch.sum: FORCE
	$(call write_sums,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES))

# The copy is made whole in a scratch folder and moved into place, so that a
# patch that no longer applies leaves no half-patched sources behind.
$(ECO_BUILD)/sums/src.sum: $(ECO_BUILD)/sums/patch.sum
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	cp -r rtl $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_BUILD)/src.new < $$patch; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_BUILD)/src.new $(ECO_SRC)
	$(call write_sums,$(ECO_SRC)/rtl/*.sv)

$(ECO_PC_RTL) $(ECO_TOP_RTL): $(ECO_BUILD)/sums/src.sum
