# ==========================================================================
# eco3.mk : release 1.3 sources and its layout ECO
# ==========================================================================

ECO3_BUILD   := $(BUILD)/eco3
ECO3_SRC     := $(ECO3_BUILD)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/wds_host_fifo_run_sync.patch

ECO3_PC_RTL  := $(PC_RTL:%=$(ECO3_SRC)/%)
ECO3_TOP_RTL := $(TOP_RTL:%=$(ECO3_SRC)/%)

.PHONY: eco3-rtl

eco3-rtl: $(ECO3_BUILD)/sums/src.sum

$(ECO3_BUILD)/sums/patch.sum: FORCE
	$(call write_sums,$(sort $(wildcard rtl/*.sv)) $(ECO3_PATCHES))

# The three patches apply in order to one copy of rtl/.
$(ECO3_BUILD)/sums/src.sum: $(ECO3_BUILD)/sums/patch.sum
	rm -rf $(ECO3_BUILD)/src.new
	mkdir -p $(ECO3_BUILD)/src.new
	cp -r rtl $(ECO3_BUILD)/src.new/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO3_BUILD)/src.new < $$patch; \
	done
	rm -rf $(ECO3_SRC)
	mv $(ECO3_BUILD)/src.new $(ECO3_SRC)
	$(call write_sums,$(ECO3_SRC)/rtl/*.sv)

$(ECO3_PC_RTL) $(ECO3_TOP_RTL): $(ECO3_BUILD)/sums/src.sum

# --------------------------------------------------------------------------
# Partition netlist of release 1.3
# --------------------------------------------------------------------------
ECO3_PC_DIR := $(ECO3_BUILD)/$(PC)

$(ECO3_PC_DIR)/1_synth.v: $(ECO3_BUILD)/sums/src.sum $(PC_DIR)/sums/sdc.sum $(PC_DIR)/sums/synth.sum
	rm -rf $(ECO3_PC_DIR)/stages
	$(call run_synth,$(PC),$(ECO3_PC_DIR),$(PC_SDC),$(ECO3_PC_RTL),,no)

.PHONY: eco3-synth
eco3-synth: $(ECO3_PC_DIR)/1_synth.v

# --------------------------------------------------------------------------
# ECO on release 1.2's routed partition
# --------------------------------------------------------------------------
# The stage runs with the settings of release 1.3 on the final database of
# release 1.2, which stays as it is in build/eco2.
$(ECO3_PC_DIR)/sums/13_eco.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(PC)/settings.tcl flow/13_eco.tcl \
	  flow/$(PC)/eco3.tcl)

$(ECO3_PC_DIR)/13_eco.odb: private export ECO_NETLIST := $(ECO3_PC_DIR)/1_synth.v
$(ECO3_PC_DIR)/13_eco.odb: private export ECO_SETTINGS := flow/$(PC)/eco3.tcl
$(ECO3_PC_DIR)/13_eco.odb: $(ECO2_PC_DIR)/13_eco.odb.sum $(ECO3_PC_DIR)/1_synth.v.sum \
    $(PC_DIR)/sums/sdc.sum $(ECO3_PC_DIR)/sums/13_eco.script.sum
	$(call run_pnr,$(PC),$(ECO3_PC_DIR),13_eco,$(ECO2_PC_DIR)/final.odb,$(PC_SDC),,SS FF)

$(ECO3_PC_DIR)/final.gds: $(ECO3_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(ECO3_PC_DIR),)

# views of the partition, each from a session of its own
ECO3_PC_VIEWS := $(ECO3_PC_DIR)/views

$(ECO3_PC_VIEWS)/$(PC).lef: $(ECO3_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                           $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO3_PC_DIR),views_lef,$(ECO3_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views)

$(ECO3_PC_VIEWS)/$(PC)_%.lib: $(ECO3_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                             $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO3_PC_DIR),views_$*,$(ECO3_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO3_PC_VIEWS)/$(PC)_func.sdc $(ECO3_PC_VIEWS)/$(PC)_shift.sdc: $(ECO3_PC_VIEWS)/$(PC)_%.sdc: \
    $(ECO3_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum $(BUILD)/sums/$(PC)_%_mode.sdc.sum
	$(call run_pnr,$(PC),$(ECO3_PC_DIR),views_sdc_$*,$(ECO3_PC_DIR)/final.odb,$(MODE_SDC_$(PC)_$*),views)

.PHONY: eco3-pc eco3-views-pc
eco3-pc: $(ECO3_PC_DIR)/final.gds
eco3-views-pc: $(ECO3_PC_VIEWS)/$(PC).lef $(ECO3_PC_VIEWS)/$(PC)_ss.lib $(ECO3_PC_VIEWS)/$(PC)_tt.lib \
               $(ECO3_PC_VIEWS)/$(PC)_ff.lib $(ECO3_PC_VIEWS)/$(PC)_func.sdc $(ECO3_PC_VIEWS)/$(PC)_shift.sdc

# --------------------------------------------------------------------------
# Top with the partition of release 1.3
# --------------------------------------------------------------------------
# The top's own layout does not change. Its database is read again from
# release 1.2's DEF around the partition's abstract, and the DEF written
# from it must equal release 1.2's byte for byte.
ECO3_TOP_DIR   := $(ECO3_BUILD)/$(TOP)
ECO3_TOP_VIEWS := $(ECO3_TOP_DIR)/views

$(ECO3_TOP_DIR)/sums/13_eco_top.script.sum: FORCE
	$(call write_sums,flow/kit.tcl flow/$(TOP)/settings.tcl flow/13_eco_top.tcl)

ECO3_TOP_SAME_DEF ?= $(ECO3_TOP_DIR)/final.def

$(ECO3_TOP_DIR)/13_eco_top.odb: $(ECO2_TOP_DIR)/13_eco_top.odb.sum $(ECO3_PC_VIEWS)/$(PC).lef.sum \
    $(ECO3_TOP_DIR)/sums/13_eco_top.script.sum
	$(call run_pnr,$(TOP),$(ECO3_TOP_DIR),13_eco_top,$(ECO2_TOP_DIR)/final.def,$(TOP_SDC))
	$(MAKE) --no-print-directory eco3-top-same

.PHONY: eco3-top-same
eco3-top-same:
	@if cmp -s $(ECO3_TOP_SAME_DEF) $(ECO2_TOP_DIR)/final.def; then \
	  echo "eco3-top-same: $(ECO3_TOP_SAME_DEF) equals $(ECO2_TOP_DIR)/final.def"; \
	else \
	  echo "eco3-top-same: $(ECO3_TOP_SAME_DEF) differs from $(ECO2_TOP_DIR)/final.def"; \
	  cmp $(ECO3_TOP_SAME_DEF) $(ECO2_TOP_DIR)/final.def || true; exit 1; \
	fi

$(ECO3_TOP_DIR)/final.gds: $(ECO3_TOP_DIR)/13_eco_top.odb.sum $(BUILD)/sums/stream.sum \
                           $(ECO3_PC_DIR)/final.gds.sum $(ECO3_PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(ECO3_TOP_DIR),$(ECO3_PC_VIEWS)/$(PC).lef $(ECO3_PC_DIR)/final.gds)

ECO3_PC_VIEW_SUMS := $(ECO3_PC_VIEWS)/$(PC).lef.sum $(ECO3_PC_VIEWS)/$(PC)_ss.lib.sum \
                     $(ECO3_PC_VIEWS)/$(PC)_tt.lib.sum $(ECO3_PC_VIEWS)/$(PC)_ff.lib.sum

$(ECO3_TOP_VIEWS)/$(TOP).lef: $(ECO3_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                             $(TOP_VIEWS)/$(TOP).views.sdc $(ECO3_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO3_TOP_DIR),views_lef,$(ECO3_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views)

$(ECO3_TOP_VIEWS)/$(TOP)_%.lib: $(ECO3_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                               $(TOP_VIEWS)/$(TOP).views.sdc $(ECO3_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO3_TOP_DIR),views_$*,$(ECO3_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO3_TOP_VIEWS)/$(TOP)_func.sdc $(ECO3_TOP_VIEWS)/$(TOP)_shift.sdc: $(ECO3_TOP_VIEWS)/$(TOP)_%.sdc: \
    $(ECO3_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum $(BUILD)/sums/$(TOP)_%_mode.sdc.sum \
    $(ECO3_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO3_TOP_DIR),views_sdc_$*,$(ECO3_TOP_DIR)/final.odb,$(MODE_SDC_$(TOP)_$*),views)

.PHONY: eco3 eco3-top eco3-views-top
eco3-top: $(ECO3_TOP_DIR)/final.gds
eco3-views-top: $(ECO3_TOP_VIEWS)/$(TOP).lef $(ECO3_TOP_VIEWS)/$(TOP)_ss.lib $(ECO3_TOP_VIEWS)/$(TOP)_tt.lib \
                $(ECO3_TOP_VIEWS)/$(TOP)_ff.lib $(ECO3_TOP_VIEWS)/$(TOP)_func.sdc \
                $(ECO3_TOP_VIEWS)/$(TOP)_shift.sdc

# release 1.3 alone, and make eco with releases 1.0 to 1.3 in turn
eco3: eco3-pc eco3-views-pc eco3-top eco3-views-top
eco: eco3

# --------------------------------------------------------------------------
# Bad start databases of the ECO stage
# --------------------------------------------------------------------------
# The settings of release 1.3 on release 1.1's partition, which lacks the
# cells of release 1.2, and on release 1.3's own, which has had the ECO.
# Each case must stop the stage with its message before any change.
ECO3_CASES := start_release_1_1:$(ECO_PC_DIR)/final.odb:holds.no.cell.matching.eco2_ \
              start_applied:$(ECO3_PC_DIR)/final.odb:already.holds.eco3_

.PHONY: eco3-fails eco3-case eco3-top-same-fails
eco3-fails: $(ECO3_PC_DIR)/13_eco.odb.sum $(ECO_PC_DIR)/13_eco.odb.sum
	@for case in $(ECO3_CASES); do \
	  IFS=: read -r name start message <<< "$$case"; dir=$(ECO3_BUILD)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  status=0; $(MAKE) --no-print-directory -s eco3-case ECO3_CASE_DIR=$$dir \
	    ECO3_CASE_START=$$start > $$dir/make.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q -E "$$message" $$dir/logs/13_eco.log; then \
	    echo "case $$name was not detected (exit $$status)"; exit 1; \
	  fi; \
	  echo "case $$name: exit $$status, $$(grep -m 1 -E "$$message" $$dir/logs/13_eco.log)"; \
	done

eco3-case: private export ECO_NETLIST := $(ECO3_PC_DIR)/1_synth.v
eco3-case: private export ECO_SETTINGS := flow/$(PC)/eco3.tcl
eco3-case:
	$(call run_pnr,$(PC),$(ECO3_CASE_DIR),13_eco,$(ECO3_CASE_START),$(PC_SDC),,SS FF)

eco3-top-same-fails: $(ECO_BUILD)/cases/top_moved.def
	@mkdir -p $(ECO3_BUILD)/cases
	@status=0; $(MAKE) --no-print-directory eco3-top-same ECO3_TOP_SAME_DEF=$< \
	  > $(ECO3_BUILD)/cases/top_moved.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q differs $(ECO3_BUILD)/cases/top_moved.log; then \
	  echo "case top_moved was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case top_moved: exit $$status, $$(grep -m 1 differs $(ECO3_BUILD)/cases/top_moved.log)"

eco-fails: eco3-fails
eco-top-same-fails: eco3-top-same-fails

# --------------------------------------------------------------------------
# Picture of the release 1.3 partition
# --------------------------------------------------------------------------
doc/img/$(PC)_eco3_layout.png: $(ECO3_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$(PC) DEF_FILE=$(ECO3_PC_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(ECO3_PC_DIR)/logs/image_layout.log 2>&1

.PHONY: eco3-images
eco3-images: doc/img/$(PC)_eco3_layout.png
