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

# --------------------------------------------------------------------------
# Partition netlist of release 1.1
# --------------------------------------------------------------------------
ECO_PC_DIR := $(ECO_BUILD)/$(PC)

$(ECO_PC_DIR)/1_synth.v: $(ECO_BUILD)/sums/src.sum $(PC_DIR)/sums/sdc.sum $(PC_DIR)/sums/synth.sum
	rm -rf $(ECO_PC_DIR)/stages
	$(call run_synth,$(PC),$(ECO_PC_DIR),$(PC_SDC),$(ECO_PC_RTL),,no)

.PHONY: eco-synth
eco-synth: $(ECO_PC_DIR)/1_synth.v
