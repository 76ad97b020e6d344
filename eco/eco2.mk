# ==========================================================================
# eco2.mk : release 1.2 sources and its layout ECO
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

# --------------------------------------------------------------------------
# Partition netlist of release 1.2
# --------------------------------------------------------------------------
ECO2_PC_DIR := $(ECO2_BUILD)/$(PC)

$(ECO2_PC_DIR)/1_synth.v: $(ECO2_BUILD)/sums/src.sum $(PC_DIR)/sums/sdc.sum $(PC_DIR)/sums/synth.sum
	rm -rf $(ECO2_PC_DIR)/stages
	$(call run_synth,$(PC),$(ECO2_PC_DIR),$(PC_SDC),$(ECO2_PC_RTL),,no)

.PHONY: eco2-synth
eco2-synth: $(ECO2_PC_DIR)/1_synth.v

# --------------------------------------------------------------------------
# ECO on release 1.1's routed partition
# --------------------------------------------------------------------------
# The stage of release 1.1 runs again with the settings of release 1.2, on
# the final database of release 1.1, which the same stage writes beside
# 13_eco.odb. The variables are private, so that a rebuild of release 1.1
# on the way does not take them.
$(ECO2_PC_DIR)/sums/13_eco.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(PC)/settings.tcl flow/13_eco.tcl \
	  flow/$(PC)/eco2.tcl)

$(ECO2_PC_DIR)/13_eco.odb: private export ECO_NETLIST := $(ECO2_PC_DIR)/1_synth.v
$(ECO2_PC_DIR)/13_eco.odb: private export ECO_SETTINGS := flow/$(PC)/eco2.tcl
$(ECO2_PC_DIR)/13_eco.odb: $(ECO_PC_DIR)/13_eco.odb.sum $(ECO2_PC_DIR)/1_synth.v.sum \
    $(PC_DIR)/sums/sdc.sum $(ECO2_PC_DIR)/sums/13_eco.script.sum
	$(call run_pnr,$(PC),$(ECO2_PC_DIR),13_eco,$(ECO_PC_DIR)/final.odb,$(PC_SDC),,SS FF)

$(ECO2_PC_DIR)/final.gds: $(ECO2_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(ECO2_PC_DIR),)

# views of the partition, each from a session of its own
ECO2_PC_VIEWS := $(ECO2_PC_DIR)/views

$(ECO2_PC_VIEWS)/$(PC).lef: $(ECO2_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                           $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO2_PC_DIR),views_lef,$(ECO2_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views)

$(ECO2_PC_VIEWS)/$(PC)_%.lib: $(ECO2_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                             $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO2_PC_DIR),views_$*,$(ECO2_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO2_PC_VIEWS)/$(PC)_func.sdc $(ECO2_PC_VIEWS)/$(PC)_shift.sdc: $(ECO2_PC_VIEWS)/$(PC)_%.sdc: \
    $(ECO2_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum $(BUILD)/sums/$(PC)_%_mode.sdc.sum
	$(call run_pnr,$(PC),$(ECO2_PC_DIR),views_sdc_$*,$(ECO2_PC_DIR)/final.odb,$(MODE_SDC_$(PC)_$*),views)

.PHONY: eco2-pc eco2-views-pc
eco2-pc: $(ECO2_PC_DIR)/final.gds
eco2-views-pc: $(ECO2_PC_VIEWS)/$(PC).lef $(ECO2_PC_VIEWS)/$(PC)_ss.lib $(ECO2_PC_VIEWS)/$(PC)_tt.lib \
               $(ECO2_PC_VIEWS)/$(PC)_ff.lib $(ECO2_PC_VIEWS)/$(PC)_func.sdc $(ECO2_PC_VIEWS)/$(PC)_shift.sdc

# --------------------------------------------------------------------------
# Top with the partition of release 1.2
# --------------------------------------------------------------------------
# As in release 1.1, the top's own layout does not change. Its database is
# read again from release 1.1's DEF around the new abstract, and the DEF
# written from it must equal release 1.1's, and so release 1.0's, byte for
# byte.
ECO2_TOP_DIR   := $(ECO2_BUILD)/$(TOP)
ECO2_TOP_VIEWS := $(ECO2_TOP_DIR)/views

$(ECO2_TOP_DIR)/sums/13_eco_top.script.sum: FORCE
	$(call write_sums,flow/kit.tcl flow/$(TOP)/settings.tcl flow/13_eco_top.tcl)

ECO2_TOP_SAME_DEF ?= $(ECO2_TOP_DIR)/final.def

$(ECO2_TOP_DIR)/13_eco_top.odb: $(ECO_TOP_DIR)/13_eco_top.odb.sum $(ECO2_PC_VIEWS)/$(PC).lef.sum \
    $(ECO2_TOP_DIR)/sums/13_eco_top.script.sum
	$(call run_pnr,$(TOP),$(ECO2_TOP_DIR),13_eco_top,$(ECO_TOP_DIR)/final.def,$(TOP_SDC))
	$(MAKE) --no-print-directory eco2-top-same

.PHONY: eco2-top-same
eco2-top-same:
	@if cmp -s $(ECO2_TOP_SAME_DEF) $(ECO_TOP_DIR)/final.def; then \
	  echo "eco2-top-same: $(ECO2_TOP_SAME_DEF) equals $(ECO_TOP_DIR)/final.def"; \
	else \
	  echo "eco2-top-same: $(ECO2_TOP_SAME_DEF) differs from $(ECO_TOP_DIR)/final.def"; \
	  cmp $(ECO2_TOP_SAME_DEF) $(ECO_TOP_DIR)/final.def || true; exit 1; \
	fi

$(ECO2_TOP_DIR)/final.gds: $(ECO2_TOP_DIR)/13_eco_top.odb.sum $(BUILD)/sums/stream.sum \
                           $(ECO2_PC_DIR)/final.gds.sum $(ECO2_PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(ECO2_TOP_DIR),$(ECO2_PC_VIEWS)/$(PC).lef $(ECO2_PC_DIR)/final.gds)

ECO2_PC_VIEW_SUMS := $(ECO2_PC_VIEWS)/$(PC).lef.sum $(ECO2_PC_VIEWS)/$(PC)_ss.lib.sum \
                     $(ECO2_PC_VIEWS)/$(PC)_tt.lib.sum $(ECO2_PC_VIEWS)/$(PC)_ff.lib.sum

$(ECO2_TOP_VIEWS)/$(TOP).lef: $(ECO2_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                             $(TOP_VIEWS)/$(TOP).views.sdc $(ECO2_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO2_TOP_DIR),views_lef,$(ECO2_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views)

$(ECO2_TOP_VIEWS)/$(TOP)_%.lib: $(ECO2_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                               $(TOP_VIEWS)/$(TOP).views.sdc $(ECO2_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO2_TOP_DIR),views_$*,$(ECO2_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO2_TOP_VIEWS)/$(TOP)_func.sdc $(ECO2_TOP_VIEWS)/$(TOP)_shift.sdc: $(ECO2_TOP_VIEWS)/$(TOP)_%.sdc: \
    $(ECO2_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum $(BUILD)/sums/$(TOP)_%_mode.sdc.sum \
    $(ECO2_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO2_TOP_DIR),views_sdc_$*,$(ECO2_TOP_DIR)/final.odb,$(MODE_SDC_$(TOP)_$*),views)

.PHONY: eco2 eco2-top eco2-views-top
eco2-top: $(ECO2_TOP_DIR)/final.gds
eco2-views-top: $(ECO2_TOP_VIEWS)/$(TOP).lef $(ECO2_TOP_VIEWS)/$(TOP)_ss.lib $(ECO2_TOP_VIEWS)/$(TOP)_tt.lib \
                $(ECO2_TOP_VIEWS)/$(TOP)_ff.lib $(ECO2_TOP_VIEWS)/$(TOP)_func.sdc \
                $(ECO2_TOP_VIEWS)/$(TOP)_shift.sdc

# release 1.2 alone, and make eco with releases 1.0, 1.1 and 1.2 in turn
eco2: eco2-pc eco2-views-pc eco2-top eco2-views-top
eco: eco2

# --------------------------------------------------------------------------
# Bad start databases of the ECO stage
# --------------------------------------------------------------------------
# The settings of release 1.2 on release 1.0's partition, which lacks the
# cells of release 1.1, and on release 1.2's own, which has had the ECO.
# Each case must stop the stage with its message before any change.
ECO2_CASES := start_release_1_0:$(PC_DIR)/12_finish.odb:holds.no.cell.matching.eco_ \
              start_applied:$(ECO2_PC_DIR)/final.odb:already.holds.eco2_

.PHONY: eco2-fails eco2-case eco2-top-same-fails
eco2-fails: $(ECO2_PC_DIR)/13_eco.odb.sum $(PC_DIR)/12_finish.odb.sum
	@for case in $(ECO2_CASES); do \
	  IFS=: read -r name start message <<< "$$case"; dir=$(ECO2_BUILD)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  status=0; $(MAKE) --no-print-directory -s eco2-case ECO2_CASE_DIR=$$dir \
	    ECO2_CASE_START=$$start > $$dir/make.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q -E "$$message" $$dir/logs/13_eco.log; then \
	    echo "case $$name was not detected (exit $$status)"; exit 1; \
	  fi; \
	  echo "case $$name: exit $$status, $$(grep -m 1 -E "$$message" $$dir/logs/13_eco.log)"; \
	done

eco2-case: private export ECO_NETLIST := $(ECO2_PC_DIR)/1_synth.v
eco2-case: private export ECO_SETTINGS := flow/$(PC)/eco2.tcl
eco2-case:
	$(call run_pnr,$(PC),$(ECO2_CASE_DIR),13_eco,$(ECO2_CASE_START),$(PC_SDC),,SS FF)

eco2-top-same-fails: $(ECO_BUILD)/cases/top_moved.def
	@mkdir -p $(ECO2_BUILD)/cases
	@status=0; $(MAKE) --no-print-directory eco2-top-same ECO2_TOP_SAME_DEF=$< \
	  > $(ECO2_BUILD)/cases/top_moved.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q differs $(ECO2_BUILD)/cases/top_moved.log; then \
	  echo "case top_moved was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case top_moved: exit $$status, $$(grep -m 1 differs $(ECO2_BUILD)/cases/top_moved.log)"

eco-fails: eco2-fails
eco-top-same-fails: eco2-top-same-fails

# --------------------------------------------------------------------------
# Picture of the release 1.2 partition
# --------------------------------------------------------------------------
doc/img/$(PC)_eco2_layout.png: $(ECO2_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$(PC) DEF_FILE=$(ECO2_PC_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(ECO2_PC_DIR)/logs/image_layout.log 2>&1

.PHONY: eco2-images
eco2-images: doc/img/$(PC)_eco2_layout.png
