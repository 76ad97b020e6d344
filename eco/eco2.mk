# ==========================================================================
# eco2.mk : release 1.2 sources, patched from the frozen RTL
# ==========================================================================

ECO2_BUILD   := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/wds_host_fifo_core_reset.patch

ECO2_PC_RTL  := $(PC_RTL:%=$(ECO2_SRC)/%)
ECO2_TOP_RTL := $(TOP_RTL:%=$(ECO2_SRC)/%)

.PHONY: eco2-rtl

eco2-rtl: $(ECO2_BUILD)/sums/src.sum

$(ECO2_BUILD)/sums/patch.sum: FORCE
	$(call write_sums,$(sort $(wildcard rtl/*.sv)) $(ECO2_PATCHES))

# Both patches apply in order to one copy of rtl/.
$(ECO2_BUILD)/sums/src.sum: $(ECO2_BUILD)/sums/patch.sum
	rm -rf $(ECO2_BUILD)/src.new
	mkdir -p $(ECO2_BUILD)/src.new
	cp -r rtl $(ECO2_BUILD)/src.new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_BUILD)/src.new < $$patch; \
	done
	rm -rf $(ECO2_SRC)
	mv $(ECO2_BUILD)/src.new $(ECO2_SRC)
	$(call write_sums,$(ECO2_SRC)/rtl/*.sv)

$(ECO2_PC_RTL) $(ECO2_TOP_RTL): $(ECO2_BUILD)/sums/src.sum
